=====================================
Release 2.1's tree at the tree stage
=====================================

These runs built release 2.1's clk_core tree on run full20c's placed
database (3_place.odb) with flow/pre_cts.tcl, the tree builder (for clk_ring
alone) and flow/post_cts.tcl without its timing repair, at 8 threads, outside
the repository's make targets. Each one changed what the one before it
showed, as below. Figures are at SS, late arrivals with the 5% late derate
unless named "latency" (sign-off's measure, the mean of early and late).
They are the tree stage's own estimates, not routed figures; run full21a
(runs/full21a.rst) takes the tree through routing.

The structure that all of them share (flow/clock_trunk.tcl,
flow/clock_groups.tcl): the trunk from the west pin to the centre and back
out to eight region taps, as in release 2.0, without its feed buffer at the
pin; below each tap a group's cell (a BUFx4f for free-running registers, or
a clone of the group's clock gate, resized to ICGx4); below each group's cell
exactly two levels of the project's own buffers, a mid for at most five
leaves and a leaf for at most 20 registers, at the centres of clusters cut by
halving across the wider side; and no balancing chain.

tree21a: group trees two deep, clock wires estimated on M5
----------------------------------------------------------

* Register arrivals 405.6 ps mean on placement estimates, against 613.4 ps
  routed in release 2.0 (runs/breakdown20c.rst), with the group trees two
  levels deep in place of ten.
* The tree builder's repair of clock nets, run for clk_ring, also buffered a
  gate clone's net of clk_core (load_slew6504, a BUFx16f): clk_core's tree
  nets are now kept from repair until the tree builder is done.
* Gates were cloned only in their own region and the next, so far registers
  joined a near clone and its mids stood up to 110 um from it, at 185 ps of
  slew. Every region with 60 or more of a gate's registers now takes a clone
  (35 groups in place of 28).

tree21b: clones in every region, estimates on global routes
-----------------------------------------------------------

* On placement estimates: latency mean 366.0 ps (release 1.1's models
  356.1 ps); port registers within -21.5 ps of the mean; clock-pin slew at
  most 46.4 ps; before repair, setup misses only at the gate clones' enables
  (-134.4 ps at u_cg_s1.u_icg_1_0, through the reset's fan-out and an INVx1
  at 300 ps of slew, which the repair after the tree mends) and 64 hold
  endpoints under 0 at SS, 261 at FF (500 under 10 ps at FF).
* Into the macros at the registers' depth: setup +399.8 ps at SS and hold
  +7.1 ps at SS, -30.2 ps at FF (the macros' only view asks 50 ps of hold);
  out of the macros: setup +610.8 ps and hold +178.6 ps at SS. The macros are
  therefore clocked ahead of their registers by design: each macro's leaf
  hangs straight on its region's tap, about 60 ps at SS and 35 ps at FF
  ahead (review row R21).
* On global routes the same tree read 410.7 ps against 392 ps on placement
  estimates; the tree stage now routes globally before it balances and
  repairs.
* Sizing the groups' cells, mids and leaves all at once to the register mean
  did not converge (leaf means -27 to +23 ps, then -37 to +49 ps after six
  rounds): a group's error was corrected at three levels at once.
* A binary trunk level cost about 35 ps a stage; one branch buffer now feeds
  the four taps of its half.

tree21c: sizing level by level
------------------------------

* The groups' cells first, then the mids, then the leaves, each measured
  again: group means within -17.3 to +16.6 ps after two rounds, but a gate
  clone taken two sizes down at once, to ICGx1, drove its mids at 155 ps of
  slew and stayed 42 ps late. A group's cell now takes one step a round, and
  a gate clone no less than ICGx2.
* Gate clones at the tap met 50 to 75 ps of slew at their mids; each group's
  cell now stands at its mids' centre, and the tap's BUFx24 drives the long
  wire.

tree21d: the shape that run full21a builds
------------------------------------------

* Register mean 389.0 ps on global routes; leaf means -36.8 to +26.8 ps about
  it after the three levels' rounds, with the macros 324.5 to 336.5 ps, 52 to
  64 ps ahead by design.
* The earliest leaves belong to the small free-running groups (17 registers,
  one mid and one leaf, the group's cell at its smallest size); the latest to
  the gate clone u_cg_s1.u_icg_1_0 at ICGx5, its largest. A level whose cells
  stop at the end of their sizes left its error to the next level only once
  each level was sized by its leaves' whole error rather than by what was
  left over from the level above, as run full21a does.

After run full21b
-----------------

These four ran on the placement of run full21b, on global routes, with the
changes that run full21b called for.

* tree21e: the root padded with three BUFx4f, and the balance no longer
  taking down a cell whose edge is slower than 40 ps. The pad added 72 ps to
  the register mean at SS on the global routes (447.8 against 376.9 ps);
  the leaves spread -39.6 to +40.9 ps about the mean. The latest group, the
  gate clone u_cg_s2.u_icg_1_0 at ICGx5, drove five mids that the balance
  had sized up to BUFx24 at 73 ps of slew and stayed 40 ps late.
* tree21f: eight leaves a mid, two pad stages. The same clone drove three
  mids at 76 ps of slew and stayed late; leaves -34.6 to +39.1 ps.
* tree21g: a BUFx16f driver beside each group's cell, which then drives one
  short net, and one pad stage: the leaves came -22.0 to +24.7 ps about the
  register mean before the balance and -30.2 to +21.7 ps after it (429.5 ps
  mean). The earliest leaves belong to small free-running groups at their
  smallest sizes; the latest drive clusters 30 to 40 um across.
* tree21h: leaf clusters cut at 25 um across and more balance rounds: -36.4
  to +20.8 ps. The flow keeps tree21g's 40 um.

Run full21c, the tree of commit e6614d3 (clusters cut at 20 um, leaves from
BUFx2) taken through routing at 6 threads, left leaves 49 ps early at the
tree stage and 668 hold buffers there; its ECO stopped on DRT-1231 at an SE
pin beside a new cell, whose nets the ECO and the mend now route again.

Run full21d, the flow of commit f4770df (group drivers, one BUFx4f at the
root, the balance's slew guard, buffered scan outputs, the scan enable's
nets in the ECO) on the placement of that flow, was routing when this record
was written; at its tree stage, on its own global routes, after the repair:

==========================================  ===================  ===================
figure                                      SS                   FF
==========================================  ===================  ===================
clk_core latency mean (sign-off's measure)  405.5 ps             257.9 ps
port registers, farthest from the mean      +16.5 ps             +17.9 ps
clock-network slew, worst                   85.1 ps (the root    62.6 ps
                                            pad's wire to the
                                            feed)
setup, worst                                -25.2 ps (9 ends)    +248.5 ps
hold, worst                                 +20.4 ps             +2.2 ps (47 under
                                                                 10 ps)
into the macros: setup / hold               +416.4 / +98.9 ps    +658.2 / +25.3 ps
clock gates' enables, setup                 -6.3 ps              +440.5 ps
==========================================  ===================  ===================

The register leaves came -29.1 to +19.1 ps about the register mean of
429.8 ps on the global routes, and the repair inserted 559 hold buffers (291
endpoints). Against run full21b's tree stage the latency rose by 50.3 ps at
SS and 28.2 ps at FF; with run full21b's ratio of routed to global-route
latency (0.91) that would put the routed latency near release 1.1's. The
root's BUFx4f stood at the port and drove the 80 um wire to the feed's first
BUFx24 at 85.1 ps: the pad now stands beside that BUFx24.

tree21i, the same flow with the pad beside the feed's first BUFx24 and
without the repair: latency mean 380.9 ps at SS on the global routes, 24.6 ps
under run full21d's tree stage with the pad at the port; clock-network slew at
most 65.0 ps, at u_regress.tap_south[7], the register that its leaf's other
registers stand 30 um from; before the repair, 22 setup misses at SS (down to
-279.1 ps at a gate clone's enable, which the repair mends) and 74 hold misses
at SS. The flow now puts two pad stages beside the feed, which has not been routed
yet.

Run full21d routed, before its ECO (the ECO's own extraction by the kit's
rules, scripts/tree_stages.tcl on 5_4_eco_input.odb):

==========================================  ===================  ===================
figure                                      SS                   FF
==========================================  ===================  ===================
clk_core latency mean (sign-off's measure)  367.9 ps             234.0 ps
release 1.1's (run full11a)                 370.1 ps             232.8 ps
port registers, farthest from the mean      +17.7 ps             +18.1 ps
clock-network slew, worst                   65.6 ps (the pad's   51.0 ps
                                            wire to the feed)
setup, worst                                +10.9 ps             +254.5 ps
hold, worst                                 -29.6 ps (1 end)     -15.5 ps (1 end; 67
                                                                 under 10 ps)
into the macros: setup / hold               +443.5 / +86.8 ps    +673.8 / +18.9 ps
clock gates' enables, setup                 +56.8 ps             +467.8 ps
==========================================  ===================  ===================

With the groups' drivers and one pad stage, the routed latency came within
2.2 ps of release 1.1's at SS and 1.2 ps at FF in sign-off's measure (run
full21b: 46.8 and 23.7 ps early); routed over global routes read 0.907 at
SS, as in run full21b. The ECO then kept 562 clock nets as routed and took
the wires off 444 nets (280 that it changed, the rest the scan enable's).
The models' figures of run full21d were not taken in this record.

Run full21d's ECO, run again with the router's retry (commit 641f72d): its
first routing stopped on DRT-1231 at u_filter.s2_double[2][0]/D, a pin of a
net that the ECO had not touched (_012418_), after two of the router's passes.
flow/eco_route.tcl now takes the wires off the named pin's net as well and
routes again, at most four times, and stops if that net is a clock net. The
second try routed clean: after the ECO setup +10.4 ps at SS and hold +0.3 ps
at FF on the ECO's extraction, and the mend's one buffer (at
u_filter.coef_cr[0][40]/SI) left hold at +9.8 ps at FF.

Tree-stage trials on run full21d's placement
--------------------------------------------

Each trial is ``make cts THREADS=4`` on a copy of run full21d's placement with
the flow of the commit named, then scripts/tree_stages.tcl at SS and FF on the
stage's own global routes (TREE_SPEF=global); the script now also lists every
clock pin's slew, slowest first (tree_slews_SS.tsv). Hold cells are the
instances that the tree stage's hold repair inserted (named hold*). The
release's bar for the tree stage is 50 ps of slew at SS at every clk_core pin.

=======  =================================  ==========  ==========  =============  =======================  ===========  ========  =====
trial    flow                               latency SS  latency FF  port regs      slowest pin at SS        pins over    setup SS  hold
                                            (ps)        (ps)        SS / FF (ps)                            50 ps at SS  (ps)      cells
=======  =================================  ==========  ==========  =============  =======================  ===========  ========  =====
tree21j  commit 641f72d: two pad stages     401.5       257.9       +16.7 / +17.8  67.6 clk_trunk_1_0/A     29           -29.7     319
         beside the feed, delay cells in
         the hold repair
tree21k  a BUFx24 every 40 um in the feed   421.6       270.8       +12.7 / +13.9  61.1 clk_leaf_macro_0/A  26           -19.6     349
         and the branches, no pad
tree21l  tree21k, leaves within 22 um of    418.5       268.5       +14.3 / +14.4  89.1 u_matrix1 rclk      15           -18.2     367
         their registers, macro leaves
         halfway to the tap
tree21m  tree21l, group cells halfway       417.3       267.0       +14.2 / +14.9  89.1 u_matrix1 rclk      11           -16.7     352
         from tap to driver
tree21n  tree21m, macro leaves back beside  412.6       264.5       +9.3 / +12.8   54.4 clk_trunk_tap_4/A   4            -17.0     382
         their pins on a BUFx24 beside the
         tap, a second branch buffer for
         the outer taps
tree21o  tree21n with one branch buffer a   414.0       267.4       +8.6 / +12.8   50.4 u_matrix1 rclk      2            -20.0     346
         tap
=======  =================================  ==========  ==========  =============  =======================  ===========  ========  =====

What each trial showed:

* tree21j: the delay cells (flow/delay_cells.tcl) cut the tree stage's hold
  cells from run full21d's 559 to 319 on the same placement. The slowest
  pins were the trunk's: 80 um from the feed's last BUFx24 to each branch
  buffer (67.6 ps), 90 um from the port's buffer to the pads beside the feed,
  and 110 um from the feed's first BUFx24 to its last (55.7 ps); then the
  macro leaves' inputs 45 um north of their tap (61.1 ps), one register 30 um
  from its leaf's others (u_regress.tap_south[7], 59.6 ps), the spare
  flip-flops of island 14 (53.8 ps), the taps' inputs (up to 52.6 ps) and
  the gate clones' CLK 40 to 48 um from their tap (52.5 ps).
* tree21k: a BUFx24 at least every 40 um took every trunk pin but the outer
  taps' inputs under 50 ps; the two new stages in every path replace the two
  pads (latency +20.1 ps at SS).
* tree21l: a register's leaf within 22 um (across plus up) took every register
  under 50 ps; a macro leaf moved halfway to its tap met 89.1 ps at the
  register file's pins, since its wire then runs along the macro's edge to
  the pins.
* tree21m: each group's cell halfway from its tap to its driver took the gate
  clones' and free groups' inputs under 50 ps.
* tree21n: with the macro leaves back beside their pins on a BUFx24 of their
  own beside the tap, their inputs kept under 47 ps; a second branch buffer
  for the two outer taps still drove 120 um of wire (54.4 ps).
* tree21o: one branch buffer a tap, each on a single wire: the slowest trunk
  pin 47.6 ps; two pins over 50 ps, the register file u_matrix1's clocks at
  50.4 ps behind their BUFx16f leaf, which the flow now makes a BUFx24.

The flow of commit 5300d11 is tree21o with that leaf (trial tree21p, the same
placement): every clk_core pin at most 47.6 ps at SS (clk_trunk_tap_3/A) and
45.2 ps at FF, none over 50 ps; latency 414.0 ps at SS and 267.4 ps at FF;
port registers within +8.6 ps at SS and +12.8 ps at FF of the mean; setup
-20.0 ps at SS before routing (6 endpoints, which the ECO takes on after
routing); hold at least +5.7 ps at FF; 347 hold cells; into the macros, hold
+9.9 ps at FF beyond their 50 ps (u_matrix1 waddr_in[5]). Its latency on the
global routes comes to about 376 and 243 ps routed at run full21d's ratio of
0.907, against release 1.1's 370.1 and 232.8 ps, so the root takes no pad.
