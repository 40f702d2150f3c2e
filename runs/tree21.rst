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

