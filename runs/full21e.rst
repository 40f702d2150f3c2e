=======================================================================
Release 2.1: clock and power recovery at 1.052 ns, signed off (full21e)
=======================================================================

Run full21e is ``make place THREADS=8`` in an empty build folder on a clone
of commit 53e8b80, then ``make signoff THREADS=8`` on commit 5300d11 in the
same folder. Every input of synthesis, floorplan and placement is equal in
the two commits (the stamps compare content), so make rebuilt the tree
stage and everything after it. The record's own figures were taken with the
scripts of commit 7b5b1eb, whose flow is that of 5300d11. It holds release
2.0's RTL and function with clk_core's tree of commit 5300d11: a trunk with
a BUFx24 every 40 um and one driver a tap, a driver, mids and leaves below
each group's cell, the macros' leaves on a BUFx24 of their own beside their
tap, no pad at the root; the hold repairs with the kit's HB delay cells; the
clock nets kept as routed through the ECO and the mend.

The tree stage of run full21e is equal, figure for figure, to trial tree21p
(runs/tree21.rst), which ran the same flow on run full21d's placement:
run full21d's placement came from the same inputs at the same thread count.

Stages
------

=========================================  ===========================================
stage                                      run full21e
=========================================  ===========================================
outline                                    320.76 x 80.19 um die, 316.44 x 75.87 um core
                                           (flow/outline.tcl); 52.0% at the start
synthesis, floorplan, placement            11.8 minutes (make place, 8 threads)
tree stage, global routes (tree_stages)    latency 414.0 ps at SS, 267.4 ps at FF; port
                                           registers within +8.6 / +12.8 ps of the
                                           mean; every clk_core pin at most 47.6 ps at
                                           SS (clk_trunk_tap_3/A), 45.2 ps at FF;
                                           setup -20.0 ps at SS (6 endpoints); hold
                                           +12.3 ps at SS, +5.7 ps at FF
hold cells of the tree stage's repair      347 (HB4xp67); its log line counts 33
global route                               0 overflow; M2 31.2%, M3 32.0%, M4 14.8%,
                                           M5 5.7%, M6 10.1%, M7 0.4%
routed, before the ECO (tree_stages on     latency 382.5 ps at SS, 246.4 ps at FF;
the ECO's extraction)                      clock-network slew at most 46.2 ps at SS;
                                           setup +16.6 ps at SS; hold -45.9 ps at SS
                                           and -22.9 ps at FF (one endpoint each)
timing ECO                                 637 clock nets kept as routed; 138 new
                                           cells (82 slew buffers, 56 hold cells), 11
                                           resized; wires taken off 429 nets (268
                                           changed, the rest the scan enable's); the
                                           first routing stopped on DRT-1231 at
                                           u_filter.s2_double[2][0]/D, whose net
                                           (_012418_) the second routed with the
                                           others; after it setup +16.1 ps at SS, hold
                                           +15.1 ps at SS and -7.2 ps at FF (ECO's
                                           extraction)
hold mend                                  one buffer at u_filter.coef_cr[0][40]/SI
                                           (-7.2 ps); then hold +25.5 ps at SS and
                                           +6.7 ps at FF on the mend's extraction
make signoff from the tree stage           112 minutes (tree stage to own checks)
=========================================  ===========================================

Sign-off
--------

``signoff run`` with ``--record`` (inside ``make signoff``): **SIGNOFF PASS**,
29 checks passed, not applicable frozen, antenna, rebuilt, levels and record
(15 figures written to runs/signoff.csv). The goals pass: period_ns 1.052 (at
most 1.0526), power_mw 63.79 (at most 65.5), die_area_um2 25,722, block 745
and solver 358 cycles. From its report::

  PASS  slack     setup/func/SS 0.016113 ns, u_accum.load_delay[1] to u_accum.gen_lane[6].u_lane.product_total[11]
                  hold/func/FF 0.004476 ns, scan_in[1] to u_filter.row_next[121]/SI
                  hold/func/SS 0.025481 ns, u_ring.hold_q[4] to u_sched.slot_lambda_q[2][18]/SI
                  output_setup/func/SS 0.13811 ns, u_core_rst_sync.sync_q[1] to desc_ready
  PASS  clocks    port_skew/func/SS/clk_core 0.013156 ns (at most 0.0526), u_unpack.data_q[37] at 0.3943, mean 0.3812
                  port_skew/func/TT/clk_core 0.011141 ns; port_skew/func/FF/clk_core 0.012082 ns
                  slew/func/TT 35.515 ps (at most 60), u_ring.waiting_value_q[4]/CLK
  PASS  electrical slew/func/SS worst output_scan_out_9/Y 0.2469 ns (at most 0.32)
  PASS  ir        drop/VDD 2.1606 % (15.1 mV at clk_trunk_feed_3); drop/VSS 2.1964 % (15.4 mV at u_matrix0.u_macro)
  PASS  drc       ran 258 rules; 0 violations, 21,556 stock markers
  PASS  routing   0 violations, 0 shorts, 0 of 54,589 signal nets open, 0 nets above M7
  PASS  goals     power_mw 63.79 (at most 65.5); period_ns 1.052 (at most 1.0526)

``signoff run --release`` on the same database and commit (the pending list
empty, runs/signoff.csv as recorded): **SIGNOFF PASS**, 30 checks passed in 1,363 s,
record 17 of 17 items (the recorded figures equal), not applicable frozen,
antenna, rebuilt and levels.

Figures beside release 2.0's
----------------------------

===================================  ===============================  ===============================
figure                               release 2.0 (run full20c)        release 2.1 (run full21e)
===================================  ===============================  ===============================
period                               1.052 ns                         1.052 ns
setup SS / TT / FF, func             +28.6 / +168.9 / +212.1 ps       +16.1 / +184.1 / +232.8 ps
setup SS, shift                      +862.5 ps                        +789.7 ps
hold SS / TT / FF                    +10.2 / +6.1 / +2.7 ps           +25.5 / +17.3 / +4.5 ps
port skew SS / TT / FF               19.0 / 15.6 / 14.0 ps            13.2 / 11.1 / 12.1 ps
insertion mean SS / TT / FF          571.2 / 428.6 / 347.5 ps         381.2 / 294.9 / 245.5 ps
(sign-off's measure)                 (release 1.1: 370.1 / n.a. /
                                     232.8 ps)
earliest and latest register, SS     572.6 to 704.5 ps (flow's        319.9 to 425.3 ps with the
(flow's figures, late arrivals)      figures 575.2 to 707.1 ps)       macros (the macros' leaves lead
                                                                      by design), mean 410.8 ps
earliest and latest, FF              308.1 to 375.9 ps                183.4 to 242.7 ps, mean 228.7 ps
models' clk_core insertion against   +219.0 / +153.6 / +117.6 ps      +24.7 / +18.2 / +14.9 ps
release 1.1's, SS / TT / FF                                           (falling edge; rising +11.0 /
(largest of the mean rows)                                            +13.0 / +12.7 ps)
clock skew (sign-off)                122.3 ps                         36.1 ps
clock-pin slew (sign-off, TT)        35.6 ps                          35.5 ps
clock-network slew (own check)       55.2 / 49.8 / 49.7 ps            45.6 / 43.7 / 44.0 ps at
SS / TT / FF                                                          clk_trunk_tap_4/A
data-pin slew (sign-off, SS)         235.0 ps                         246.9 ps (output_scan_out_9/Y)
hold buffers                         2,112 (1,763 tree + 349 ECO)     404 (347 tree + 56 ECO + 1 mend)
clock cells                          782 and 187 balancing buffers    616, no balancing buffer
IR drop VDD / VSS                    2.18% / 2.23%                    2.16% / 2.20%
router markers, DRC, LVS             0, 0 (21,524 stock), PASS        0, 0 (21,556 stock), PASS
placed cells, utilization            56,577, 54.0%                    54,385, 52.9%
power at TT, workload                66.3 mW (18.70 mW logic)         63.79 mW (16.15 mW logic)
SLVT share                           11.4%                            11.6% of 54,168 cells
M7 straps                            1,170 of 5,012 tracks (23.3%)    1,170 of 5,012 tracks (23.3%)
chains on clk_core                   at most 469 (7,021 in 15)        at most 469 (7,021 in 15)
spare cells                          554 in 16 islands                554 in 16 islands, the same
                                                                      list; every placed cell within
                                                                      37.6 um of one
block / solver cycles                745 / 358                        745 / 358
===================================  ===============================  ===============================

The insertion in sign-off's measure is clk_core's mean register arrival.
The models' figures come from scripts/compare_releases.py on the views of
runs full11 and full21e; against release 2.0's views (run full20c) the
models' mean moved -194.4 ps at SS, -135.5 ps at TT and -102.7 ps at FF.

Power by cell class
-------------------

scripts/power_classes.py on sign-off's instance power, the workload at TT
(mW; release 2.0 from runs/breakdown20c.rst):

=====================  =======  ======  ==========================
class                    cells   total  release 2.0 (full20c)
=====================  =======  ======  ==========================
clock tree cells           616   3.862  6.069
balancing buffers            0   0.000  0.267
clock gates                 26   0.052  0.029
hold buffers               404   0.016  0.190
registers                7,086   6.699  6.582
spares                     554   0.118  0.117
the rest               130,899   5.399  5.448
logic                           16.145  18.703
=====================  =======  ======  ==========================

The logic's power falls by 2.56 mW: 2.65 mW less in the clock cells, the
balancing chains and the hold buffers, 0.12 mW more in the registers; the
release's bar
of 17.9 mW is met with 1.75 mW to spare, and the sign-off goal on power_mw
(at most 65.5) passes at 63.79.

Hold buffers by class
---------------------

scripts/hold_classes.tcl and hold_classes.py on the routed database with
sign-off's extraction (slack in ps; "w/o" the estimate without the path's
buffers):

======================  =======  ====  ===  =========  ======  ======  ==========
class                   buffers  tree  ECO  endpoints  FF min  SS min  FF w/o min
======================  =======  ====  ===  =========  ======  ======  ==========
scan shift into SI          282   227   54        282     4.5    45.6       -48.7
input ports                 109   109    0         72     7.9    40.1       -36.3
inside a group                3     3    0          3    30.8    71.1        30.8
across groups                 9     7    2          9    10.4    69.0         1.2
scan enable, untimed          1     1    0          0       -       -           -
all                         404   347   56        366     4.5    40.1
======================  =======  ====  ===  =========  ======  ======  ==========

The mend's buffer counts with the ECO's column's class. The macros' inputs
need none: the macros' leaves lead their registers by design (review row
R21), and hold into the macros reads +10.5 ps at FF beyond their 50 ps. By
the script's estimate 260 of the 404 lie on no worst path that would fail
hold without them. The delay cells carry about 34 ps each at FF, so each
scan hop across groups and each port path takes fewer cells than release
2.0's BUFx2 chains.

Views
-----

``make views`` (inside ``make signoff``): compare_views PASS; compare_abstract
PASS, "LEF equal to release 1.1's (1993 lines) and 163 signal pins equal".
The top-level session ran at FF and SS and timed every block port; it
reports, without judging, output hold up to +21.47 ps optimistic at SS and
+19.77 ps at FF (scan_out[13]; release 2.0: +9.51 ps at FF) and input hold
no port optimistic by more than 1 ps.

scripts/compare_releases.py against release 1.1's views: the mean clk_core
insertion +24.7 ps at SS, +18.2 ps at TT and +14.9 ps at FF (largest of the
mean rows, the falling edge; the rising edge +11.0, +13.0 and +12.7 ps),
within the release's 25 ps at each corner, with 0.3 ps to spare at SS. Input
setup moves up to -304.1 ps at SS (pred_ready), output late up to -224.1 ps
(sample_ready), output early up to -152.2 ps (scan_out[12]). The output
transitions rose: the largest late transition at SS is 401.6 ps at
scan_out[9] against 239.2 ps (scan_out[6]) in release 1.1 and 241.8 ps in
release 2.0, and the mean of the 80 rows 140.3 ps against 60.6 and 66.0 ps.

The cause is the placement of the output ports' buffers: their mean distance
from their pins is 100.6 um in run full21e against 48.4 um in run full20c
(pred_data[0]'s buffer 57 um from its pin against 10 um; scan_out[13]'s 200
um), since the pins now stand in the floorplan and the one global placement
pulls each buffer to its logic. The same long port wires make the models'
output hold optimistic by up to 21.5 ps in the top-level session. Sign-off
judges the port drivers against their own load (5 fF) and passes (246.9 ps
at most, limit 320 ps). This is a weakness of release 2.1's layout, listed in
the README and the integration notes; the fix, each output buffer beside its
pin after the global placement, needs a new layout.

Own checks
----------

``make signoff`` ends with the project's own checks, all PASS (make
returned 0):

* clock-network slew (scripts/check_clock_slew.sh, 8,480 pins of the trees at
  each corner and mode): 45.6 ps at SS, 43.7 ps at TT, 44.0 ps at FF, worst
  at clk_trunk_tap_4/A, limit 60 ps;
* scan shift through the 16 chains of the routed netlist (lengths 469 x 14,
  455 and 159), spares included;
* four-state reset run on the routed netlist: ``FOURSTATE PASS: no unknown
  control output in 3500 cycles, 256 predictions with known data``;
* layer check: nothing on V7, M8, V8, M9, V9 or Pad in the GDS and the DEF;
* SLVT 11.6% of 54,168 cells (limit 28%); M7 straps 1,170 of 5,012 tracks
  (23.3%, limit 25%); the floorplan check, 7,180 of 7,180 scan flip-flops on a
  chain;
* the flags' direct reset: u_core_rst_sync.sync_q[1] drives the three flags'
  gates and the fan-out tree's buffer only;
* the feed points of signoff/power_sources.toml match the routed straps.

Pictures: runs/pictures/full21e_routed.png (the routed layout, also
doc/layout.png) and runs/pictures/full21e_clock_tree.png (clk_core's tree
after the tree stage, from the flow's report).

What it says
------------

* Every target of release 2.1 is met on this run: the models' clk_core
  insertion within 25 ps of release 1.1's at SS, TT and FF (+24.7 / +18.2 /
  +14.9 ps, the SS margin 0.3 ps); port skew 13.2 ps at most; the own 60 ps
  clock check met by the tree as built (45.6 ps) and every pin under 50 ps at
  SS at the tree stage (47.6 ps); no clock net edited after the tree stage
  (the ECO and the mend kept all 637 clock nets as routed); logic power
  16.15 mW (at most 17.9); 404 hold buffers (at most 500); hold at FF +4.5 ps
  in sign-off; the outline from constants.
* The falling edge's insertion at SS sits at the window's edge (+24.7 ps):
  the BUFx24 trunk delays the falling edge more than release 1.1's tree did.
  A trunk one stage shorter would move it earlier by about one stage's delay,
  about 20 ps at SS on the global routes (trials tree21j and tree21k).
* The output ports' buffers stand far from their pins, so the models'
  output transitions are about twice release 2.0's and their output hold up
  to 21.5 ps optimistic at the top (above).
