=====================================================================
Release 2.2: port drivers beside their pins, signed off (full22a)
=====================================================================

Run full22a is ``make place THREADS=8`` in an empty build folder on a clone
of commit af82c61, then ``make signoff THREADS=8`` in the same folder on
commit 089b546, and ``make signoff THREADS=8`` again on commit 9a54ca3. The
inputs of synthesis, floorplan and placement are equal in the three commits
(the stamps compare content), so the first ``make signoff`` rebuilt the tree
stage and everything after it (108.8 minutes), and the second rebuilt
nothing of the flow: it ran the views' comparison again, sign-off, the
clock-path slew check and the own checks. The first stopped at the views'
comparison alone (below); everything else passed in it with the figures
given here. It holds release 2.1's RTL and function with every signal port's
buffer fixed beside its pin before the global placement (flow/port_buffers.tcl)
and clk_core's trunk with three feed stages 52.8 um apart, the first two of
them SLVT (flow/clock_trunk.tcl).

Stages
------

=========================================  ===========================================
stage                                      run full22a
=========================================  ===========================================
outline                                    320.76 x 80.19 um die, 316.44 x 75.87 um core
                                           (flow/outline.tcl); 52.0% at the start
synthesis, floorplan, placement            13.7 minutes (make place, 8 threads); 135
                                           port buffers, 2.7 um (inputs) and 2.5 um
                                           (outputs) from their pins on average, at
                                           most 3.6 um; 53,405 cells, 51.7%
tree stage, global routes (tree_stages)    latency 395.0 / 309.6 / 261.0 ps at SS / TT /
                                           FF (run full21e 414.0 / 321.1 / 267.4);
                                           port registers within -21.1 / -18.0 ps of
                                           the mean at SS / FF; every clk_core pin at
                                           most 48.2 ps at SS (clk_leaf_3_2/A), 45.0 ps
                                           at FF; setup +18.8 ps at SS, hold +11.6 ps at
                                           SS and +1.7 ps at FF
hold cells of the tree stage's repair      417 (run full21e 347)
global route                               0 overflow
routed, before the ECO (ECO's extraction)  setup +27.9 ps at SS; hold +14.5 ps at SS and
                                           +4.7 ps at FF
timing ECO                                 598 clock nets kept as routed; 144 new cells
                                           (56 hold cells), 5 resized or moved; wires
                                           taken off 424 nets; routed in one try (no
                                           DRT-1231); after it setup +44.1 ps at SS,
                                           hold +26.1 ps at SS and +2.7 ps at FF
hold mend                                  3 delay cells (SI pins at +2.7, +4.3 and
                                           +8.0 ps); then hold +26.0 ps at SS and +9.5 ps
                                           at FF on the mend's extraction
=========================================  ===========================================

Sign-off
--------

``signoff run`` with ``--record`` (inside the second ``make signoff``):
**SIGNOFF PASS**, 29 checks passed, not applicable frozen, antenna,
rebuilt, levels and record (15 figures written to runs/signoff.csv). The
goals pass: period_ns 1.052 (at most 1.0526), power_mw 63.72 (at most 65.5),
die_area_um2 25,722, block 745 and solver 358 cycles. The first ``make
signoff``'s sign-off gave the same verdict and figures. From the report::

  PASS  slack     setup/func/SS 0.044025 ns, u_filter.s2_set[12] to u_filter.s3_row1[1][3]
                  hold/func/FF 0.009475 ns, u_solver.registers_q[11][29] to u_solver.registers_q[9][19]/SI
                  hold/func/SS 0.02598 ns, scan_in[15] to u_ring.u_need_sync.meta_q/SI
                  output_setup/func/SS 0.15622 ns, u_core_rst_sync.sync_q[1] to desc_ready
  PASS  clocks    port_skew/func/SS/clk_core 0.018058 ns (at most 0.0526), matrix_capture_q[0][19] at 0.3393, mean 0.3574
                  port_skew/func/TT/clk_core 0.016157 ns; port_skew/func/FF/clk_core 0.015065 ns
                  slew/func/TT 37.932 ps (at most 60), u_ring.status_ring_q[14]/CLK
  PASS  electrical slew/func/SS worst _074178_/A 0.224 ns (at most 0.32)
  PASS  ir        drop/VDD 2.135 % (14.9 mV at u_matrix0.u_macro); drop/VSS 2.1901 % (15.3 mV at u_matrix0.u_macro)
  PASS  drc       ran 258 rules; 0 violations, 21,550 stock markers
  PASS  routing   0 violations
  PASS  goals     power_mw 63.72 (at most 65.5); period_ns 1.052 (at most 1.0526)

``signoff run --release`` on the same database and commit (the pending list
empty, runs/signoff.csv as recorded): **SIGNOFF PASS**, 30 checks passed in
1,726 s, record 17 of 17 items (the recorded figures equal), not applicable
frozen, antenna, rebuilt and levels. ``make signoff`` returned 0 with every
own check PASS.

Port buffers
------------

scripts/port_distances.tcl (Manhattan, pin centre to cell centre; inputs the
first cell, outputs the last, the clock ports their first tree cell):

.. list-table::
   :header-rows: 1

   * - ports, mean / largest
     - run full21e
     - run full22a
   * - inputs as placed
     - 16.3 / 153.6 um (scan_in[3])
     - 2.7 / 3.6 um (scan_in[3])
   * - outputs as placed
     - 105.1 / 309.9 um (scan_out[13])
     - 2.5 / 3.6 um (scan_out[2])
   * - inputs as routed
     - 12.5 / 77.0 um (scan_in[3])
     - 2.7 / 3.6 um (scan_in[3])
   * - outputs as routed
     - 100.6 / 271.2 um (scan_out[14])
     - 2.5 / 3.6 um (scan_out[2])
   * - clock ports' first cells, routed
     - 2.9 / 2.9 um
     - 2.9 / 2.9 um

The own floorplan check on the routed layout: "routed port cells: 137
signal/clock ports, each on one buffer or tree cell within 10 um of its pin,
farthest 3.63 um at scan_in[3], 26 unread inputs apart (0 off)". The hold
cells stand behind the port buffers, since the port nets are kept from the
repairs.

Figures beside release 2.1's
----------------------------

===================================  ===============================  ===============================
figure                               release 2.1 (run full21e)        release 2.2 (run full22a)
===================================  ===============================  ===============================
period                               1.052 ns                         1.052 ns
setup SS / TT / FF, func             +16.1 / +184.1 / +232.8 ps       +44.0 / +204.7 / +248.7 ps
setup SS / TT / FF, shift            +789.7 / +880.4 / +929.3 ps      +759.3 / +857.4 / +910.7 ps
hold SS / TT / FF, func and shift    +25.5 / +17.3 / +4.5 ps          +26.0 / +16.4 / +9.5 ps
port skew SS / TT / FF               13.2 / 11.1 / 12.1 ps            18.1 / 16.2 / 15.1 ps
insertion mean SS / TT / FF          381.2 / 294.9 / 245.5 ps         357.4 / 279.7 / 236.0 ps
(sign-off's measure)
models' clk_core insertion against   rise +11.0 / +13.0 / +12.7 ps,   rise -12.9 / -2.1 / +3.2 ps,
release 1.1's, SS / TT / FF          fall +24.6 / +18.1 / +14.9 ps    fall -4.5 / +2.5 / +6.1 ps
(mean rows under the sign-off
derates)
models' output transition at SS,     401.6 ps (scan_out[9]), mean     40.8 ps (pred_data[14]), mean
5 fF, largest late                   140.3 ps (release 1.1: 239.2,    34.5 ps
                                     mean 60.6)
top-level session, model less flat,  output hold +21.47 / +19.77 ps   output hold +0.03 / -0.00 ps,
worst optimism SS / FF               (scan_out[13]), not judged       input setup +0.22 / +0.07 ps;
                                                                      judged at 2 ps, PASS
clock skew (sign-off)                36.1 ps                          40.7 ps
clock-pin slew (sign-off, TT)        35.5 ps                          37.9 ps
clock-network slew (own check)       45.6 / 43.7 / 44.0 ps            58.7 / 57.4 / 59.9 ps at
SS / TT / FF                         (clk_trunk_tap_4/A)              clkbuf_4_11_0_clk_ring/A;
                                                                      clk_core 51.0 / 48.9 / 49.0 ps
                                                                      (clk_trunk_feed_2/A)
data-pin slew (sign-off, SS)         246.9 ps (output_scan_out_9/Y)   224.0 ps (_074178_/A)
hold buffers                         404 (347 tree, 56 ECO, 1 mend)   476 (417 tree, 56 ECO, 3 mend)
clock tree cells (power classes)     616                              583
IR drop VDD / VSS                    2.16% / 2.20%                    2.14% / 2.19%
router markers, DRC, LVS             0, 0 (21,556 stock), PASS        0, 0 (21,550 stock), PASS
placed cells, utilization            54,385, 52.9%                    54,578, 53.0%
power at TT, workload                63.79 mW (16.15 mW logic)        63.72 mW (16.08 mW logic)
SLVT share                           11.6% of 54,168 cells            11.6% of 54,361 cells
M7 straps                            1,170 of 5,012 tracks (23.3%)    1,170 of 5,012 tracks (23.3%)
chains on clk_core                   at most 469 (7,021 in 15)        at most 469 (7,021 in 15)
spare cells                          554 in 16 islands                554 in 16 islands, the list
                                                                      equal to doc/spares_release20.csv;
                                                                      every placed cell within 37.6 um
block / solver cycles                745 / 358                        745 / 358
===================================  ===============================  ===============================

The models' figures come from the port tables of the views of runs full11,
full21e and full22a (rows "clock clk_core mean" under the sign-off
derates). Against release 2.1 the mean moved -23.8 ps rising and -29.1 ps
falling at SS, -15.2 / -15.7 ps at TT and -9.5 / -8.8 ps at FF; the falling
edge now trails the rising one at SS by 8.4 ps more than in release 1.1, in
place of 13.7 ps, since the path has one buffer stage fewer and two SLVT
ones. The routed move at SS exceeded the tree stage's (-19.0 ps), so the
rising edge at SS is the one nearest its bound, 2.1 ps inside.

Power by cell class
-------------------

scripts/power_classes.py on sign-off's instance power, the workload at TT
(mW):

=====================  =======  ======  ==========================
class                    cells   total  release 2.1 (full21e)
=====================  =======  ======  ==========================
clock tree cells           583   3.745  3.862
clock gates                 24   0.050  0.052
hold buffers               476   0.022  0.016
registers                7,086   6.733  6.699
spares                     554   0.118  0.118
the rest               131,141   5.415  5.399
logic                           16.082  16.145
=====================  =======  ======  ==========================

Hold buffers by class
---------------------

scripts/hold_classes.tcl and hold_classes.py on the routed database with
sign-off's extraction (slack in ps; "w/o" the estimate without the path's
buffers):

======================  =======  ====  ===  =========  ======  ======  ==========  ====================
class                   buffers  tree  ECO  endpoints  FF min  SS min  FF w/o min  release 2.1 buffers
======================  =======  ====  ===  =========  ======  ======  ==========  ====================
scan shift into SI          324   267   54        324    17.8    63.4       -35.8  282
input ports                 131   131    0         72    15.4    57.3       -32.2  109
inside a group                5     5    0          5    30.1    68.6        30.1  3
across groups                 9     8    1          9    13.5    92.8        -0.6  9
scan enable, untimed          7     6    1          0       -       -           -  1
all                         476   417   56        410    13.5    57.3              404
======================  =======  ====  ===  =========  ======  ======  ==========  ====================

The mend's three cells count with the ECO's column's class. As the plan
expected (review row R27), the input ports take more hold cells, not fewer:
each input's own buffer at the pin now drives the long wire, and its edge
reaches the first register sooner; the 72 input endpoints take 131 cells
against 109. The scan shift takes 42 more, as the chains cross the new
placement. The total stays under the release's 500.

Views
-----

``make views`` (inside the second ``make signoff``): compare_views PASS;
compare_abstract PASS, "LEF equal to release 1.1's (1993 lines) and 163
signal pins equal"; the top-level session PASS at SS and FF, "none with the
model more than 2.0 ps optimistic": worst optimism output hold +0.03 ps at SS
(sample_ready), input setup +0.22 ps (scan_in[3]); the input holds are
pessimistic (-5.24 ps at ring_in at SS).

In the first ``make signoff`` (commit 089b546) compare_views failed on one
item of write_timing_model's own table, which the hand-off models no longer
take: "clock-to-output, late of scan_out[15] (late rise): table 300.8 ps,
block 286.4 ps, +14.4 ps", over its 5% bound for a table slower than the
block. Commit 9a54ca3 notes such a table and judges only a table faster than
the block; the late and early models read scan_out[15] exactly.

Against release 2.1's views (scripts/compare_releases.py): input setup up
to +164.8 ps longer at SS (sample_data[50] at a 20 ps edge, -180.6 to -15.7
ps, from the input hold cells behind the new port buffer), input hold up to
-156.7 ps (sample_data[50]), output late up to -134.5 ps (scan_out[15],
clk_ring), the output transitions down by up to 365.8 ps (scan_out[9]).
clk_ring's insertion moved earlier: mean 150.0 ps rising at SS against 187.4
ps in release 2.1 and 185.2 ps in release 1.1 (the tree builder's tree on
the new placement).

Own checks
----------

``make signoff`` ends with the project's own checks, all PASS:

* clock-network slew (scripts/check_clock_slew.sh, 8,416 pins of the trees at
  each corner and mode): 58.7 ps at SS, 57.4 ps at TT, 59.9 ps at FF, worst at
  clkbuf_4_11_0_clk_ring/A, limit 60 ps (clk_core's worst 51.0 ps at
  clk_trunk_feed_2/A);
* scan shift through the 16 chains of the routed netlist (lengths 469 x 14,
  455 and 159), spares included;
* four-state reset run on the routed netlist;
* layer check: nothing on V7, M8, V8, M9, V9 or Pad in the GDS and the DEF;
* SLVT 11.6% of 54,361 cells (limit 28%); M7 straps 1,170 of 5,012 tracks
  (23.3%); the floorplan check with the routed port cells (above);
* the flags' direct reset;
* the feed points of signoff/power_sources.toml match the routed straps.

Pictures: runs/pictures/full22a_routed.png (the routed layout, also
doc/layout.png) and runs/pictures/full22a_clock_tree.png (clk_core's tree
after the tree stage, from the flow's report).

What it says
------------

* Every target of release 2.2 is met on this run: every port's buffer at
  most 3.6 um from its pin as placed and as routed, the clock ports' first
  cells 2.9 um; the models' output transition at SS at most 40.8 ps; the
  top-level session within 2 ps at every port and judged in ``make views``;
  the models' clk_core insertion within 15 ps of release 1.1's at SS, TT and
  FF on both edges (closest: SS rising, -12.9 ps); port skew 18.1 ps; every
  clk_core pin at most 48.2 ps at SS at the tree stage; no clock net edited
  after the tree stage (598 kept by the ECO and the mend); 476 hold buffers;
  power 63.72 mW.
* clk_ring's tree, which the tree builder builds, came out with one BUFx24
  (clkbuf_1_1_0_clk_ring) driving eight BUFx24 about 32 um away: 59.9 ps at
  FF at their inputs, 0.1 ps inside the own 60 ps check (release 2.1: 35.9
  ps). Sign-off's clock-pin slew is 37.9 ps at TT. Listed as a weakness.
* The SS rising insertion lies 2.1 ps inside its bound; the routed trunk
  moved more than the tree stage predicted.
