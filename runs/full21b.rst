===============================================================
Release 2.1's first routed trial of the new tree (full21a, full21b)
===============================================================

Run full21b takes release 2.1's tree through routing, the timing ECO and the
finish, as a trial: ``make final THREADS=8`` in a clone whose build folder
held the placement of a clone of commit 14bf029 with flow/scan_stitch.tcl
as in commit 14bf029 (pins placed in the floorplan, chains stitched after
the global placement), so that make rebuilt only the tree stage and what
follows. The tree stage and the routing ran on commit 4f9a27d; the ECO, the
mend and the finish on the ECO files of commit fff7292 (the wires
extracted ahead of the ECO in a session of their own), after the first ECO
on commit 4f9a27d had been stopped (see below). It is no release run: it
was not built from an empty folder, and `signoff run` ran only its layout
checks (grid, electrical, parasitics, corners, slack, power, clocks, ir),
with ``--out build/signoff/hermon_ccp``.

Run full21a is the same clone's three earlier tries of the tree stage, each
of which stopped in the repair after the tree: twice on EST-0104 with the
repair on global routes (inside an incremental routing, and after a fresh
global routing), once with the global router's crash (signal 11 in
addDirtyNet) when the repair's buffers were legalized inside an incremental
routing. The repair now runs on placement estimates (flow/post_cts.tcl).

The tree stage
--------------

On run full21b's 4_cts.odb, with scripts/tree_stages.tcl on its own global
routes (``TREE_SPEF=global``), after the repair:

==========================================  ====================  ====================
figure                                      SS                    FF
==========================================  ====================  ====================
clk_core latency mean (sign-off's measure)  355.2 ps              229.7 ps
register late arrival, earliest to latest   343.5 to 409.7 ps     226.1 to 272.0 ps
port registers, farthest from the mean      +21.7 ps              +15.9 ps
clock-network slew, worst                   79.8 ps (a register   56.3 ps
                                            30 um from its leaf)
setup, worst                                -20.3 ps (8 ends)     +250.6 ps
hold, worst                                 +23.4 ps              +6.9 ps (28 under
                                                                  10 ps)
into the macros: setup / hold               +432.5 / +84.3 ps     +677.0 / +12.6 ps
out of the macros: setup / hold             +712.6 / +133.4 ps    +736.2 / +153.6 ps
clock gates' enables, setup                 +17.5 ps              +458.6 ps
==========================================  ====================  ====================

Before the repair the tree stage counted 275 hold endpoints and inserted
499 hold buffers (release 2.0: 1,763), and 16 setup misses, all at gate
clones' enables (-273.3 ps at u_cg_s2.u_icg_5_2/ENA), which four resizes
mended. The balance left the register leaves at -36.6 to +29.9 ps about the
register mean of 376.9 ps on the global routes.

Routed
------

On the routed layout before the ECO (5_4_eco_input.odb with the ECO's own
extraction by the kit's rules) and on the final layout with sign-off's
extraction:

==========================================  ===================  ===================  ==========================
figure                                      routed, before ECO   final                release 2.0 (full20c)
==========================================  ===================  ===================  ==========================
clk_core latency mean, SS                   323.3 ps             323.4 ps             571.2 ps
clk_core latency mean, TT                   -                    251.4 ps             428.6 ps
clk_core latency mean, FF                   209.1 ps             209.1 ps             347.5 ps
port registers, farthest (SS / FF)          +19.6 / +15.5 ps     +19.9 ps at SS;      19.0 / 14.0 ps
                                                                 sign-off port skew
                                                                 19.9 ps
clock-network slew (SS / FF)                74.6 / 49.2 ps       74.2 ps at SS;       55.2 / 49.7 ps
                                                                 sign-off clock-pin
                                                                 slew 54.4 ps
setup, SS                                   +5.8 ps              +1.5 ps              +28.6 ps
hold, SS / TT / FF                          -13.5 / - / -16.4    +21.0 / +8.6 /       +10.2 / +6.1 / +2.7 ps
                                            ps                   -1.9 ps
hold buffers                                499                  555 (499 + 56 in     2,112
                                                                 the ECO)
clock cells of clk_core                     -                    about 490 (2 feed,   782, and 187 balancing
                                                                 2 branch, 8 taps, 10 buffers
                                                                 free groups' cells,
                                                                 89 mids, 376 leaves)
power at TT, workload                       -                    63.40 mW, 15.76 mW   66.3 mW, 18.70 mW of
                                                                 of logic (clock      logic
                                                                 3.49 mW)
static drop                                 -                    2.19% (15.3 mV)      2.18% / 2.23%
==========================================  ===================  ===================  ==========================

The ECO kept all 544 clock nets as routed and took the wires off the 237
nets that it changed (none of them a clock net; reports/5_4_eco_nets.txt),
125 new cells (56 hold buffers) and 8 resized; the detailed router met 86
violations in its first pass and ended at 0, in 7:39 of routing after its
pin access. The mend found no endpoint under 2 ps. The ECO, the mend and
the finish took 25 minutes together.

The first ECO, on commit 4f9a27d, extracted the wires in its own session
before the repair, which drops the router's patches from the database: the
detailed router then met 1,660,154 violations in its first pass, between the
kept wires and the new routes, and was stopped. The extraction now runs in a
session of its own (flow/eco_extract.tcl), which writes the renamed database
first.

Sign-off's layout checks
------------------------

grid, parasitics, corners, power, clocks and ir PASS; slack FAIL on one hold
endpoint at FF (-1.9 ps, scan_in[3] into u_filter.coef_cr[0][40]/SI, in func
and shift), which the flow's own extraction read at +5.2 ps; electrical FAIL
on port_buffers (scan_out[0] and scan_out[1] meet their flip-flops' logic
with no buffer between, since the chains are now stitched after the flow's
port buffers; flow/scan_stitch.tcl now buffers every scan_out port).

Hold buffers and power
----------------------

scripts/hold_classes.tcl on the final layout (sign-off's extraction) and on
the tree stage's database on global routes (``HOLD_TREE_WIRES=global``):

=======================  =======  ====  ===  =========  ======  =========  ======  ==========
class                    buffers  tree  ECO  endpoints  FF min  FF median  SS min  FF w/o min
=======================  =======  ====  ===  =========  ======  =========  ======  ==========
scan shift into SI           268   215   53        248    -1.4       21.6    21.9       -44.2
input ports                  281   281    0         78     8.3       21.4    41.9       -45.0
inside a group                 0     0    0         21    52.8       55.4   119.4        52.8
across groups                  4     1    3          4    15.5       17.1    45.8         0.3
gated and free-running         1     1    0          1    18.9       18.9    66.9         2.4
scan enable (untimed)          1     1    0          0       -          -       -           -
all                          555   499   56        352    -1.4       21.9    21.9
=======================  =======  ====  ===  =========  ======  =========  ======  ==========

The macros' inputs, 447 endpoints behind hold buffers in release 2.0, need
none: the macros' clocks lead their registers by design. The 64 sample_data
ports' hold paths need about 45 ps each at FF (3.7 buffers a path), since a
port's minimum input delay of 0 counts from the reference register at the
mean and the port registers capture up to 21 ps after it; scan hops across
groups need about 10 ps. By the script's estimate 218 of the 555 lie on no
worst path that would fail without them.

Power on the workload at TT by cell class (scripts/power_classes.py, mW):

=====================  ======  ========  =========  =======  ======  ====================
class                  cells   internal  switching  leakage  total   release 2.0 (full20c)
=====================  ======  ========  =========  =======  ======  ====================
clock tree cells          522     1.453      1.936    0.002   3.391  6.069
balancing buffers           0         -          -        -   0.000  0.267
clock gates                26     0.031      0.066    0.000   0.096  0.029
hold buffers              555     0.028      0.015    0.000   0.043  0.190
registers               7,086     5.806      0.882    0.019   6.708  6.582
spares                    554     0.119      0.000    0.001   0.119  0.117
the rest              131,144     2.660      2.666    0.075   5.401  5.448
logic                                                        15.758  18.703
=====================  ======  ========  =========  =======  ======  ====================

The 2.95 mW saved comes from the clock network (2.94 mW: half the clock
cells, no balancing chain, no wire cut) and the hold buffers (0.15 mW); the
rest is unchanged. Release 2.1's goal of 17.9 mW is met with 2.1 mW to
spare, which the root's pad and the groups' drivers (about 60 cells) will
take a little of.

Report excerpts
---------------

* Worst setup at SS in sign-off (func): +1.5 ps, u_accum.load_delay[1] to
  u_accum.gen_lane[0].u_lane.product_total[7], with the next two from the
  same register (+1.9 and +2.3 ps): one register's fan-out to the lanes.
* Worst hold at FF in sign-off: -1.9 ps, scan_in[3] to
  u_filter.coef_cr[0][40]/SI (func and shift).
* Global routing of the routing stage: no overflow; usage M2 31.3%, M3
  32.1%, M4 14.8%, M5 5.6%, M6 10.0%, M7 0.4%, 17.5% in all.
* Static drop 2.19% (15.3 mV), sign-off's ir check PASS.
* Layer check of the views' copy: PASS, nothing on V7 or above in the GDS
  and the DEF.

The views (``make views`` on the final layout): compare_abstract PASS (LEF
equal to release 1.1's, 163 signal pins equal); the top-level session timed
every port at FF and SS; compare_views FAIL on two items, the
clock-to-output of scan_out[0] and scan_out[1] (table 470.5 and 476.0 ps
against the block's 444.5 and 449.9 ps), the two unbuffered ports.

Picture: runs/pictures/full21b_clock_tree.png (clk_core's tree after the
tree stage, from the flow's report).

What it says
------------

* The tree as built meets its own bars at the routed stage on port skew
  (19.9 ps) and clock-pin slew (54.4 ps in sign-off), with 555 hold
  buffers against 2,112, and the logic's power falls from 18.70 to
  15.76 mW, under the release's 17.9 mW.
* Routed, the tree is 9% earlier than the tree stage's global routes read it
  (323.3 against 355.2 ps at SS), and 46.8 ps at SS and 23.7 ps at FF earlier
  than release 1.1's latency in sign-off's measure (370.1 and 232.8 ps): a
  pad at the root is needed for the window of 25 ps (review row R20).
* One register 30 um from its leaf's other registers met 74.2 ps of slew at
  SS, over the own check's 60 ps: the balance had taken its leaf down to
  BUFx5. The balance now keeps a cell whose edge is slower than 40 ps.
* The setup margin at SS is small (+1.5 ps after the ECO).
