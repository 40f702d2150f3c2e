=====================================================================
Release 1.1, a functional ECO on release 1.0.1's layout, run full11
=====================================================================

Release 1.1 changes the function of one kind of block: a block whose
coefficient clamp acted predicts from the default set (Hermon-CCP
specification, Changes by release). It is made as a functional ECO on the
routed database of release 1.0.1, whose placement, clock tree, pins and
outline stay. This record covers four runs on one build folder:

* Base: ``make final THREADS=8`` from an empty build folder, on a clone of
  commit 80f8e22 with the RTL and flow/flow.mk that commit a68136a then
  committed (the define of release 1.0.1 and the netlist sum). It built
  release 1.0.1 from its RTL in 6,917 s; every base stage's input hash equals
  commit 3888940's, and the later runs reused each stage.
* Run full11a: ``make signoff THREADS=8`` on commit 1da1f55 with that build:
  the synthesis of release 1.1's RTL, the patch stage, the finish and GDS, the
  patch timing, the views, sign-off and the own checks (5,573 s). Sign-off
  failed one check, frozen, on an exception list that named three fill cells
  (below); every other check and every own check passed.
* Run full11: ``make signoff THREADS=8`` on commit 3888940, which lists only
  the removed gate under the exceptions and corrects the unit of the patch
  timing report, on the same build: every stage reused, SIGNOFF PASS with
  30 checks (record not applicable), frozen passing, and every own check
  (2,807 s).
* Run full11-release: ``signoff run signoff/hermon_ccp.toml --release -j 6``
  on the same database: SIGNOFF PASS with 31 checks, record 17 of 17 within
  2% of runs/signoff.csv as run full11a wrote it (2,261 s).
* Run full11-base: ``make signoff RELEASE=1.0.1 THREADS=6`` on commit 1da1f55
  in a second clone with a copy of the base's stages: release 1.0.1 signed
  from this checkout (SIGNOFF PASS, 30 checks, own checks PASS, 4,664 s, of
  which about 20 minutes paused while the patch stage of run full11a ran, so
  that stage had the machine's cores).

Base: release 1.0.1 from its RTL
--------------------------------

Synthesis with HERMON_CCP_RELEASE_1_0_1 defined gives run full10's netlist
cell for cell: 1_2_yosys.v differs only in its source attributes (paths and
line numbers), and the flow hashes the netlist without them. Every stage's
result was compared with run full10's with cmp: 1_synth.odb, 2_floorplan.odb,
the placement databases, 4_cts.odb, 5_1_grt.odb, 5_2_route.odb,
5_3_fillcell.odb, 5_4_eco.odb, 5_route.odb, 6_1_fill.odb, 6_final.odb,
6_final.v, 6_final.def, 6_final.sdc and scan_chains.txt are equal byte for
byte. 5_4_eco_before.spef differs only in its DATE line, and 6_final.gds in
the creation and modification dates of its library and structure records
(1,260 bytes, all in BGNLIB and BGNSTR records). Release 1.0.1's sign-off
on this base (run full11-base) gives every figure of run full10's report.json
again, the RTL simulation's run time aside (4.58 against 4.42 s).

Function and bench
------------------

* Vectors: tests/cases holds release 1.1's; only edges and edges_l0 change
  (256 predictions, 2 coefficient lines and 1 flag line each).
  tests/cases/release_1_0_1 holds release 1.0.1's predictions, coefficients
  and flags, equal to commit 80f8e22's.
* ``make bench`` passes all twelve runs for each release, and the solver unit
  bench for both.
* scripts/bench_netlist.sh with release 1.1's vectors on release 1.0.1's
  routed netlist (run full10's 6_final.v): ten runs pass, +test=edges and
  +test=ring_reset fail, on edges block 2 and edges_l0 block 2 only, the two
  blocks that model/measure_saturation.py lists as changed::

     test=edges: plan entry 2 (edges block 2) position x=0 y=0: got Cr 1023 Cb 0, expected Cr 512 Cb 512
       mismatch summary: plan entry 2 (edges block 2): 256 of 256 predictions differ from the default set
       ... entries 4 (edges block 2), 87 and 91 (edges_l0 block 2): 256 of 256 each
     test=ring_reset: plan entries 10 and 14 (edges block 2): 256 of 256 predictions differ

  With release 1.0.1's vectors the same netlist passes all twelve runs.
* ``make select-mutants``: the select term removed, stuck at 1, inverted and
  its OR turned to AND are each killed (the first and last by +test=edges and
  +test=ring_reset), and the unmutated copy passes; 1,019 s. On a list with an
  equal rewrite (``!(!clamp_seen_q)``) it reports a survivor and fails.
* Sign-off's faults check plants tests/faults/saturated_select.patch (the
  term removed) and the bench fails it: "caught by bench:run/test=ring_reset:
  BENCH FAIL: plan entry 10 (edges block 2) ... got Cr 1023 ...".

The patch
---------

eco/release_1_1.eco, from the two syntheses: release 1.0.1 maps the select to
the AOI21 _069131_; release 1.1's synthesis maps it to an AND3x1_ASAP7_75t_R
and a NOR2x1_ASAP7_75t_R, which the patch takes.

* removed: _069131_ AOI21x1_ASAP7_75t_R
* added: eco_select_keep AND3x1_ASAP7_75t_R (~use_default_q & ~fail_q &
  ~clamp_seen_q), eco_select NOR2x1_ASAP7_75t_R (select = ~(keep | ~finish))
* new net eco_select_keep_net; connections changed on _003593_, _003647_,
  _003648_ (the three registers' QN), net6179 (~finish) and _024854_ (select)
* resized: none

Patch stage (eco/apply.tcl)
---------------------------

Each new cell goes to the free run nearest the centre of its pins' cells:
eco_select_keep at (166.482, 28.620), 0.37 um from that centre, over the
decap FILLER_98_3040; eco_select at (175.878, 30.780), 0.36 um, over
FILLER_106_3205 and FILLER_106_3219. Detailed placement with every other
cell locked left both where they were. The 80,963 other fill cells are
taken out for routing and put back with their names, masters and places, and
seven new fill cells close the gaps (ECO_FILL_*). Incremental global route,
then detailed route.

The router stopped with DRT-1231 (a pin without an access point) on pins of
nets that the patch does not touch, 100 um and more away: an SE pin of
u_solver.partial_q[3][49]$_DFF_P_ with nothing else routed again, of
u_filter.s2_single[4][4]$_DFFE_PP_ with that first net's wires off, and of
u_solver.coef_cb[57]$_SDFFE_PP0P_ with both off; after the last stop it went
on from its own state to 8,355 violations. The stage therefore takes the wires
off the 165 scan-enable nets (eco/release_1_1.reroutes). The first pass then
left 3,658 violations, and the repair passes ended at none after the sixth;
they moved 42 more nets (eco/release_1_1.moved), among them the clock trunks
with the tree's non-default rule (mostly a taper or a stub near a pin).

eco/compare_routes.py on the base's and release 1.1's DEF (own checks)::

   cells added: 2 logic, 7 fill
   cells removed: 1 logic, 3 fill
   cells resized: 0
   cells moved: 0
   nets added: 1 (eco_select_keep_net)
   nets with changed pins, routed again: 5 (_003593_, _003647_, _003648_, _024854_, net6179)
   nets rerouted without a change of pins: 207
   nets rerouted by the allowed lists: named entries 42, pin:SE 165
   nets rerouted in all: 213
   compare_routes: PASS

Without the list of moved nets it fails: "compare_routes: FAIL, net _002190_
moved and is not listed; ...". Sign-off's frozen figures: cells_added 2,
cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 212.

Stage time, base database to GDS, at 8 threads: the patch stage 975 s (load
and global route 47 s, pin access 267 s, track assignment 31 s, detailed
route passes 262, 242, 57, 29 and 14 s, fill and write), the flow's finish
and GDS 315 s (its final report 272 s): 1,290 s in all, over the target of
20 minutes by 90 s. The same stage on a copy of run full10's database with
eight threads gave the same cells, nets and violation counts.

Patch timing (eco/timing.tcl, kit extraction, one corner a session; worst
path through each patch cell)::

   SS func: setup WNS 10.7 ps, hold WNS 19.4 ps; eco_select setup 421.7 ps, hold 192.7 ps
   TT func: setup WNS 185.0 ps, hold WNS 15.4 ps; eco_select setup 625.4 ps, hold 126.1 ps
   FF func: setup WNS 252.8 ps, hold WNS 3.1 ps; eco_select setup 733.7 ps, hold 86.4 ps
   SS, TT, FF shift: no path through the patch (scan_en at 1); WNS 961.3 / 1031.8 / 1071.2 ps, hold 30.7 / 17.4 / 8.9 ps

No path through the patch came near a violation, so nothing was mended.

Sign-off
--------

Run full11a's verdict: SIGNOFF FAIL, 29 passed; failed: frozen ("3
frozen.except names that match no change: FILLER_98_3040, FILLER_106_3205,
FILLER_106_3219"; the check counts no fill cell as a change); every other
check passed, among them equiv (6908 of 6908 registers' next states proved
equal to release 1.1's synthesis), rtl (7125 of 7125 registers against the
RTL), gatesim, bench, coverage, mutants (29 of 30 and 18 of 20 caught),
faults (2 of 2), drc, lvs and routing. Frozen's items: ports, pins,
pin_order, outline, placement and clock_tree with 0 changes. Own checks PASS
(scan flush of 16 chains, four-state reset, layers, SLVT share, figures,
floorplan, compare_routes). Run full11: SIGNOFF PASS, 30 passed; not
applicable: antenna, rebuilt, levels, record; frozen 7 of 7 items ("placement:
frozen.except allows 1 changes"). Run full11-release: SIGNOFF PASS, 31
passed; not applicable: antenna, rebuilt, levels.

Figures of run full10 (release 1.0.1) and run full11a (release 1.1); run
full11 reads the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - full10
     - full11a
   * - setup, func SS / TT / FF (ps)
     - +10.0 / +184.7 / +252.6
     - +10.7 / +185.0 / +252.8
   * - setup, shift SS / TT / FF (ps)
     - +960.7 / +1031.4 / +1070.9
     - +961.3 / +1031.8 / +1071.2
   * - hold, func and shift SS / TT / FF (ps)
     - +19.5 / +15.5 / +3.2
     - +19.4 / +15.4 / +3.1
   * - port skew (ps)
     - 55.9
     - 55.7
   * - clock-pin slew, sign-off (ps)
     - 26.5
     - 26.5
   * - clock network, own check SS / TT / FF (ps)
     - 54.6 / 51.9 / 53.3
     - 54.6 / 51.9 / 53.3
   * - data-pin slew at SS (ps)
     - 231.5 (_095049_/B)
     - 242.8 (an SE pin of u_accum.gen_lane[12])
   * - IR drop VDD / VSS
     - 2.02% / 2.00%
     - 2.02% / 2.00%
   * - router markers, DRC, LVS
     - 0, 0 (21,886 stock), PASS
     - 0, 0 (21,881 stock), PASS
   * - placed cells
     - 56,602
     - 56,603
   * - power (mW)
     - 60.31
     - 60.31
   * - SLVT share
     - 8.1% of 56,417
     - 8.1% of 56,418
   * - M7 tracks under straps
     - 23.3%
     - 23.3%

The only move over 2 ps or 1% is the data-pin slew, +11.3 ps (4.9%): the
worst pin is now an SE pin of a rerouted scan-enable net, still under the
320 ps limit but over the 224 ps to which the base's timing ECO repaired.
Setup at SS moved +0.7 ps, from a change in the clock trunks' wires.

Views
-----

``make views`` in run full11a: compare_views PASS at SS, TT and FF and on the
abstract, most optimistic item 0.00 ps (hold pessimism at 200 ps input
transition +44.9 / +39.3 ps at SS / TT, as before). The LEF and pin table
equal run full10's byte for byte. scripts/compare_releases.py on the port
tables of runs full10 and full11a: largest change -1.97 ps (input setup of
ring_update at SS), clock insertion +0.60 ps at SS. Top-level session, not
judged: output hold +9.58 ps (scan_out[6], FF), input hold +4.90 ps
(desc_data[5], FF), output hold +7.25 ps (scan_out[14], SS), setup within
+0.30 ps.

Report excerpts
---------------

Worst paths, sign-off of run full11a (func, SS)::

   setup/func/SS         0.0107 ns, u_solver.result_q[9]$_SDFF_PP1_/QN to u_solver.coef_cb[15]$_SDFFE_PP0P_/D
   output_setup/func/SS  0.060653 ns, u_core_rst_sync.sync_q[1]$_DFF_P_/QN to desc_ready
   hold/func/SS          0.01941 ns, sample_data[62] to u_unpack.data_q[62]$_DFF_P_/D
   output_hold/func/SS   0.10194 ns, u_filter.row_top[70]$_DFFE_PP_/QN to scan_out[0]

IR drop::

   drop/VDD  2.0227 % (at most 3), 14.2 mV at clkbuf_leaf_9_clk_core_regs (119.016, 48.33)
   drop/VSS  2.0047 % (at most 3), 14 mV at u_matrix0.u_macro (269.46, 63.936)

Layer check (own checks)::

   check_layers: PASS, nothing on V7 M8 V8 M9 V9 Pad in 2 files

Congestion: the incremental global route of the patch stage prints no
congestion table; the detailed router ended with 0 violations after its
sixth pass (3,658, 558, 278, 9, 1, 1, 0 after passes 0 to 6), and sign-off's
routing check reads 0 violations and 0 open nets of 56,926.

Picture
-------

.. image:: pictures/full11_routed.png

The routed database of release 1.1; the patch's two cells sit in the solver's
area at x 166 and 176 um, y 29 and 31 um, and are not visible at this scale.
