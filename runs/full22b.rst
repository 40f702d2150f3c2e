=====================================================================
Release 2.2.1: scan_en timed in the shift mode (full22b)
=====================================================================

Run full22b is ``make final THREADS=8`` in an empty build folder on a clone of
commit cf8d4e4, the commit that release 2.2 signs from, then ``make signoff
THREADS=8`` three times in the same folder, on commits 227951c, 61f2075 and
9ff7285. The flow's inputs are equal in the four commits (the stamps compare
content), so each ``make signoff`` rebuilt only the views, sign-off, the
clock-path slew check and the own checks. The three differ in the shift
mode's constraints alone.

Release 2.2's shift constraints held scan_en at 1 and its func constraints at
0, so no path from scan_en was timed in either mode, while the flow's
constraints leave scan_en's setup out with sign-off as the reason. The shift
mode now leaves scan_en free and gives it every port's budget from the mean
arrival of each clock: 40% of the 10 ns shift period as the largest input
delay and 0 as the smallest, with the BUFx2 driver.

The layout
----------

The rebuilt layout is run full22a's. The ECO's and the mend's logs give the
same slacks and cell counts, the routed picture is equal byte for byte to run
full22a's (runs/pictures/full22b_routed.png), and sign-off records the same
figures but the counts of exceptions and of timed and excepted endpoints,
which the shift constraints change (runs/signoff.csv)::

   eco: before   slow  setup WNS     27.9 ps  TNS        0.0 ps  hold WNS     14.5 ps
   eco: new cells 144, resized or moved 5, removed 0, nets touched 260
   eco: after    fast  setup WNS    252.9 ps  TNS        0.0 ps  hold WNS      2.7 ps
   mend: mended   fast  setup WNS    253.0 ps  hold WNS      9.5 ps

=====================================  ==================  ==================
figure (runs/signoff.csv)              run full22a         run full22b
=====================================  ==================  ==================
exceptions                             14                  13
excepted endpoints                     312                 7,540
timed endpoints                        29,722              36,950
longest set_max_delay                  1.052 ns            1.052 ns
every other recorded figure            as recorded         equal
=====================================  ==================  ==================

``make final`` took 60.4 minutes. The three ``make signoff`` runs took 37.5,
30.4 and 27.0 minutes.

The shift constraints, three forms
----------------------------------

The first form (commit 227951c) gave scan_en's input delay from both clocks
with ``-add_delay`` and bounded a clk_core launch into the clk_ring scan
enables, and a clk_ring launch into the clk_core loads, by the budget plus
one core period (5.052 ns, ``-ignore_clock_latency``). Sign-off: **SIGNOFF
FAIL**. The bound exceeds the limits' 1.176 ns for any set_max_delay (sdc,
listed open), and it was missed::

   FAIL  slack        33 of 36 items passed, 124 s
     fail setup/shift/SS: -1.7601 ns (at least 0), scan_en to u_solver.partial_q[0][18]$_DFF_P_/SE; 5662 of 22037 endpoints miss
     fail setup/shift/TT: -0.97295 ns (at least 0), scan_en to u_solver.partial_q[0][18]$_DFF_P_/SE; 4448 of 22037 endpoints miss
     fail setup/shift/FF: -0.61209 ns (at least 0), scan_en to u_solver.partial_q[0][18]$_DFF_P_/SE; 3160 of 22037 endpoints miss

The cause is scan_en's net. It reaches its last loads through a chain of 24
buffers, each driving 11 to 55 loads, which the placement's repair built for
slew and fanout alone, since the flow leaves scan_en's setup out. From the
path at SS on sign-off's extraction::

   Fanout    Cap   Slew  Delay   Time   Description
                        4000.0 4179.0 ^ input external delay
        7   10.1   25.9   36.5 4220.6 ^ input_scan_en/Y (BUFx12_ASAP7_75t_R)
       55   65.1  173.4  100.2 4320.9 ^ place5956/Y (BUFx5_ASAP7_75t_L)
       35   40.1  173.3  112.8 4433.7 ^ place5954/Y (BUFx3_ASAP7_75t_L)
      ...
       35   39.5  169.8  110.6 6750.7 ^ place5910/Y (BUFx3_ASAP7_75t_L)
                  173.1   13.5 6764.2 ^ u_solver.partial_q[0][18]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                        5052.0 5052.0   max_delay
                                -1761.1 slack (VIOLATED)

The second form (commit 61f2075) bounded those launches by the shift period:
**SIGNOFF OPEN**, 27 checks passed, open only on the limits' 1.176 ns::

   fail limits/shift: set_max_delay: 10 (at most 1.176) [open: ...]

A third way, a false path written ``-from`` one clock ``-through`` scan_en
``-to`` the other, was tried on the early sign-off only: the check
constrained then reads those launches as unbounded crossings, and the check
exceptions reads both false paths as matching no path. In the timer's own
search (OpenSTA in openroad, on a two-register example) a path query with
``-from`` a clock, ``-through`` a pin and ``-to`` a clock returns nothing once
more than one path a group is asked for, which is likely why.

The third form (commit 9ff7285) writes the shift mode's crossing bounds to
the D pins of the other clock's registers. Every crossing between the clocks
ends at such a pin (50 into clk_ring and 26 into clk_core in sign-off's
listing), and the memories' read flags, which only clk_core's logic and
scan_en reach, are left out. scan_en's launch from one clock into the other
clock's loads is then an ordinary path at the 10 ns shift period, with hold
cut between the clocks as before, and the longest set_max_delay stays
1.052 ns. This is the form that the release holds.

Sign-off
--------

``signoff run`` with ``--record`` (inside the third ``make signoff``):
**SIGNOFF PASS**, 28 checks passed, not applicable lock (the clone had no
locked limits beside it; ``signoff lock`` in the repository passes), frozen,
antenna, rebuilt, levels and record (15 figures written). The goals pass:
period_ns 1.052, power_mw 63.72. From the report::

   PASS  constrained  19 of 19 items passed
        note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_ring_n
   PASS  sdc          23 of 23 items passed
   PASS  exceptions   3 of 3 items passed
   slack setup/shift/SS pass 0.75932 ns, u_ring.need$_SDFFE_PP1P_/QN to u_ring.u_need_sync.meta_q$_SDFF_PP0_/D
   slack hold/shift/FF pass 0.009475 ns, u_solver.registers_q[11][29]$_DFFE_PP_/QN to u_solver.registers_q[9][19]$_DFFE_PP_/SI
   clocks port_skew/shift/SS/clk_core pass 0.023303 ns (at most 0.5), spare_10_sdfh_1/CLK at 0.3341, mean 0.3574; 0 of 7022 port registers over

With scan_en free, every register that scan_en reaches is a port register of
the shift mode, so the shift mode's port skew reads 23.3 ps at SS over 7,022
registers (limit 500 ps). The func mode's figures are release 2.2's.

``signoff run signoff/hermon_ccp.toml --release --out build/signoff/release``
on the same database, with the locked limits beside the clone: **SIGNOFF
PASS**, 30 checks passed (lock among them), record 17 of 17 (the figures
that the third ``make signoff`` recorded), not applicable frozen, antenna,
rebuilt and levels, 20.6 minutes.

scan_en, every endpoint
-----------------------

scripts/scan_en_paths.tcl times every endpoint that scan_en reaches at one
corner, in a session of its own, on the routed database with sign-off's
extraction and the shift constraints, and writes the worst of each class.
Commands, from the clone with its build folder as ``B``::

   SCAN_CORNER=SS SCAN_ODB=$B/flow/results/asap7/hermon_ccp/base/6_final.odb \
   SCAN_SPEF=$B/signoff/hermon_ccp/parasitics/SS.spef SCAN_SDC=constraints/shift.sdc \
   SCAN_OUT=$B/scan_en make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$B/flow ... run RUN_SCRIPT=$PWD/scripts/scan_en_paths.tcl

and the same with TT and FF. 7,228 endpoints: 7,021 scan flip-flops on
clk_core and 159 on clk_ring (SE), 24 clock gates (SE), 16 memory enables and
8 read flags. Worst slack in ps, setup and hold from the register's own
clock, setup from the other clock:

=========  ==========================================  ==========================================  ==========================================
corner     setup, own clock                            hold, own clock                             setup, other clock
=========  ==========================================  ==========================================  ==========================================
SS         +3,278.0 (u_solver.partial_q[1][18], SE)    +43.8 (u_unpack.chroma_wdata[31], SE)       +3,435.3 (u_ring.shift_q[12], SE)
TT         +4,032.2 (u_solver.partial_q[1][18], SE)    +37.6 (u_unpack.previous_bottom_q[0][7])    +4,112.0 (u_ring.shift_q[12], SE)
FF         +4,389.8 (u_solver.partial_q[1][18], SE)    +15.4 (u_unpack.previous_bottom_q[0][7])    +4,461.7 (u_ring.shift_q[12], SE)
=========  ==========================================  ==========================================  ==========================================

By class at SS: scan flip-flops on clk_core +3,278.0 / +43.8, on clk_ring
+3,637.4 / +335.7; clock gates +4,773.3 / +428.4; memory enables
+3,456.8 / +352.6 (hold at u_luma0.u_macro/we_in, beyond the macros' 50 ps);
read flags +3,635.6 / +1,540.4. At FF the least hold is the scan flip-flops'
+15.4 ps, which the flow's hold repair on scan_en (its constraints give
scan_en -min 0 from clk_core) had already met.

A budget that cannot be met
---------------------------

``scripts/scan_en_budget.sh 9900 -200 build/scan_en_budget`` writes a copy of
the shift constraints that gives scan_en -max 9,900 ps and -min -200 ps from
each clock, and a copy of the configuration that reads it, and runs sign-off's
timing group on the same layout (6.8 minutes at 4 threads): **SIGNOFF FAIL**
on slack alone, every other timing check passing::

   fail setup/shift/SS: -2.6246 ns (at least 0), scan_en to u_solver.partial_q[1][18]$_DFF_P_/SE; 7228 of 22037 endpoints miss
   fail hold/shift/SS: -0.15367 ns (at least 0), scan_en to u_unpack.chroma_wdata[31]$_DFF_P_/SE; 176 of 22035 endpoints miss
   fail setup/shift/TT: -1.8582 ns (at least 0), scan_en to u_solver.partial_q[1][18]$_DFF_P_/SE; 7228 of 22037 endpoints miss
   fail hold/shift/TT: -0.17084 ns (at least 0), scan_en to u_unpack.previous_bottom_q[0][7]$_DFFE_PP_/SE; 270 of 22035 endpoints miss
   fail setup/shift/FF: -1.5087 ns (at least 0), scan_en to u_solver.partial_q[1][18]$_DFF_P_/SE; 7228 of 22037 endpoints miss
   fail hold/shift/FF: -0.18587 ns (at least 0), scan_en to u_unpack.previous_bottom_q[0][7]$_DFFE_PP_/SE; 564 of 22035 endpoints miss

The hold misses lie within 2.5 ps of the own-clock hold slack less 200 ps
(SS: +43.8 less 200 is -156.2, read -153.7 in sign-off's sessions), at the
same endpoints as scripts/scan_en_paths.tcl finds.

What is open
------------

* scan_en's net is a chain of 24 buffers, 2.6 ns from the port buffer to its
  last loads at SS. It meets the shift budget with 3.3 ns to spare, but it
  was built for slew and fanout, not delay, and a faster shift clock or a
  tighter budget would need a tree.
* The hand-off models are of the func mode and carry no scan_en arc; the
  shift mode is timed flat with the shift constraints.
* The two clocks are asynchronous in the shift mode, so one switch of
  scan_en meets both clocks' budgets only where their edges lie within the
  budget of each other (the integration notes, Timing at the block edge).
* scan_en_paths was not run at the placement or the tree stage.
