=================
Integration notes
=================

Hermon-CCP is delivered as one flat hard block for a decoder pipe of the
camera and video SoC. It is routed on ASAP7 with the metal stack cut at M7, so
signal routing and the power grid share M1 to M7. The outline is
320.76 x 80.19 um with its long edges north and south, fixed at RTL freeze. It
holds the standard cells of one flat level, six fakeram_256x64 macros and two
fakeregfile_64x64 macros, and runs clk_core at 950.6 MHz (releases 2.0 to
2.2.1; 850 MHz in releases 1.0 to 1.1) and the configuration ring on clk_ring,
80 to 100 MHz, running without stops, asynchronous to clk_core. Everything
that is seen at the ports is specified in Hermon-CCP interface, and the design
in Hermon-CCP specification.

This guide tells you how to place the block, connect its clocks, resets,
supplies and scan, program its ring, and read its views. The current release
is 2.2.1, release 2.2's layout with shift constraints that time scan_en,
signed off in run full22b; the section Changes in release 2.2.1 says what
changed for you. Release 2.2 is a new layout of the 950 MHz grade with every
port's buffer beside its pin, built and signed off in run full22a; the
section Changes in release 2.2 says what changed against releases 2.1 and 1.1
and gives that run's figures. Releases 2.1 (run full21e) and 2.0 (run full20c) are described in
their own sections; the figures of those three sections replace those of the
tables below wherever they differ, the latest release's first.
The tables headed "Figures of run full10" hold the figures of release
1.0.1 (run full10, described in the run record "Hand-off views under the
sign-off derates, run full10"), which release 1.1 kept within 2 ps, as
Changes in release 1.1 lists. Figures outside those
tables are requirements and do not change from run to run.


Changes in release 2.2.1
========================

Release 2.2.1 is release 2.2's layout. Run full22b rebuilt it from release
2.2's sources with the same figures and the same routed picture
(runs/full22b.rst), and the views are written from it as in release 2.2.
Only hermon_ccp_shift.sdc changes. It no longer holds scan_en
at 1 but gives it the budget of every port from each clock (Timing at the
block edge), so sign-off times setup and hold from scan_en at SS, TT and FF
to every scan flip-flop, clock gate and memory enable, and the shift mode
also times capture at the 10 ns period. Its crossing bounds name the D pins
of the other clock's registers, where every crossing ends.

.. list-table:: Figures of run full22b, scan_en in the shift mode (worst slack, ps)
   :header-rows: 1

   * - corner
     - setup from the register's clock
     - hold from the register's clock
     - setup from the other clock
   * - SS
     - +3,278.0
     - +43.8
     - +3,435.3
   * - TT
     - +4,032.2
     - +37.6
     - +4,112.0
   * - FF
     - +4,389.8
     - +15.4
     - +4,461.7

scan_en reaches its last loads 2.6 ns after its port buffer at SS, through a
chain of buffers. If your test clock or your scan_en budget is tighter than
the shift mode's, time the shift mode flat with your own figures.


Changes in release 2.2
======================

Release 2.2 is a new layout of release 2.1: the same RTL, function, ports,
handshakes, grade (clk_core at 1.052 ns) and slot, with the same outline,
pins, pin order, LEF abstract and spare cells. It is built and signed off in
run full22a (runs/full22a.rst: SIGNOFF PASS at the locked limits, the grade's
goal and the power goal, every own check PASS). The figures below come from
that run.

Port drivers. Every signal port that a cell reads has a BUFx2 of its own on
the sites nearest its pin, at most 3.6 um away (release 2.1: the outputs'
buffers 100.6 um away on average, up to 271.2 um); the 26 descriptor inputs
that no cell reads have none. The wire from pin to logic now lies inside the
block behind that buffer, so what you see at an output is the BUFx2's own
edge at your load, and at an input the BUFx2's pin capacitance. The models'
output transitions at the constraints' 5 fF, largest late row of each
corner:

======  ===========================  ===========================  =========================
corner  release 1.1 (run full11)     release 2.1 (run full21e)    release 2.2 (run full22a)
======  ===========================  ===========================  =========================
SS      239.2 ps (mean 60.6 ps)      401.6 ps (mean 140.3 ps)     40.8 ps (mean 34.5 ps)
TT      -                            -                            26.2 ps (mean 23.3 ps)
FF      -                            -                            19.1 ps (mean 17.4 ps)
======  ===========================  ===========================  =========================

Output tables over the load. The models now carry each output's arrival
and transition as the routed block gives them at 0, 2, 5, 10, 20 and 50 fF
under the sign-off derates, indexed by the load plus the pin's own
capacitance. Release 2.1's models held the last cell's table, which moved
0.45 ps/fF where the pin moved 5.3 ps/fF (scan_out[13] at SS), so they were
optimistic in hold below 5 fF and in setup above it. In the views' top-level
session (below) the models' slack now lies within 0.22 ps of the flat
block's at every port at SS and FF (release 2.1: output hold up to 21.5 ps
optimistic at SS and 19.8 ps at FF, scan_out[13]):

=============  =========================  =========================
class          SS, model less flat        FF, model less flat
=============  =========================  =========================
input hold     -5.24 ps (ring_in)         -2.01 ps (pred_ready)
input setup    +0.22 ps (scan_in[3])      +0.07 ps (scan_in[15])
output hold    +0.03 ps (sample_ready)    -0.00 ps (scan_out[13])
output setup   -0.00 ps (pred_data[17])   +0.01 ps (pred_data[18])
=============  =========================  =========================

A positive figure is the models' worst optimism; ``make views`` now fails
above 2 ps.

Clock latency. The models' mean register insertion of clk_core under the
sign-off derates (ps):

======  ======  =============  =============  =============  ======================
corner  edge    release 1.1    release 2.1    release 2.2    2.2 against 1.1 / 2.1
======  ======  =============  =============  =============  ======================
SS      rise    356.1          367.0          343.2          -12.9 / -23.8
SS      fall    381.0          405.6          376.5          -4.5 / -29.1
TT      rise    272.4          285.5          270.3          -2.1 / -15.2
TT      fall    284.1          302.3          286.6          +2.5 / -15.7
FF      rise    226.2          238.9          229.4          +3.2 / -9.5
FF      fall    232.8          247.7          238.9          +6.1 / -8.8
======  ======  =============  =============  =============  ======================

Release 2.2's clk_core insertion lies within 15 ps of release 1.1's at every
corner on both edges: a chip tree balanced to release 1.1's models takes
release 2.2 with at most 12.9 ps of difference (SS, rising). The port
registers stand within 18.1 ps of the mean at SS (sign-off's port skew;
16.2 ps at TT, 15.1 ps at FF). clk_ring's insertion is earlier than before:
mean 150.0 ps rising at SS against 185.2 ps in release 1.1 and 187.4 ps in
release 2.1 (122.6 and 107.0 ps at TT and FF); at 80 to 100 MHz, asynchronous
to clk_core, this moves no budget of Timing at the block edge.

Port timing. Against release 2.1's views, at SS: input setup up to 164.8 ps
longer (sample_data[50] at a 20 ps edge, -180.6 to -15.7 ps) and input hold
up to 156.7 ps shorter, since the sample inputs take hold delay cells behind
their new buffers; output late (clock to output) up to 134.5 ps earlier
(scan_out[15]). Against release 1.1's, input setup up to 224.9 ps shorter
(pred_ready) and output late up to 232.2 ps earlier (desc_ready). Every input
setup requirement stays inside the port budgets of Timing at the block edge,
which sign-off checks. Check the new models against your budgets.

Power. The workload's power at TT is 63.72 mW (release 2.1: 63.79 mW), 16.08
mW of it logic. The static drop is 2.14% on VDD and 2.19% on VSS.

Spare cells. scripts/spare_list.tcl on run full22a's database writes the list
of doc/spares_release20.csv: the 554 spare cells stand where they stood in
releases 2.0 and 2.1. Every placed cell lies within 37.6 um of an island.


Changes in release 2.1
======================

Release 2.1 is a new layout of release 2.0: the same RTL, function, ports,
handshakes, grade (clk_core at 1.052 ns) and slot, with the same outline,
pins, pin order and LEF abstract. Its clock tree is rebuilt so that a chip
tree balanced for release 1.1's models fits again, and the logic's power and
the hold buffers are recovered. It is built and signed off in run full21e
(runs/full21e.rst: SIGNOFF PASS at the locked limits, the grade's goal and
the power goal, every own check PASS). The figures below come from that run.

Abstract and pins. ``make views`` compares the views' LEF line for line with
release 1.1's and the pin table's 163 signal rows with release 1.1's: both
are equal, as in release 2.0. Nothing changes at the ports' shapes, layers or
order.

Clock latency. scripts/compare_releases.py on the views of runs full11,
full20c and full21e gives the models' mean register insertion of clk_core
(the sign-off derates; ps):

======  ======  =============  =============  =============  ======================
corner  edge    release 1.1    release 2.0    release 2.1    2.1 against 1.1 / 2.0
======  ======  =============  =============  =============  ======================
SS      rise    356.1          557.2          367.0          +11.0 / -190.2
SS      fall    381.0          600.0          405.6          +24.6 / -194.4
TT      rise    272.4          419.2          285.5          +13.0 / -133.7
TT      fall    284.1          437.8          302.3          +18.1 / -135.5
FF      rise    226.2          340.9          238.9          +12.7 / -102.1
FF      fall    232.8          350.4          247.7          +14.9 / -102.7
======  ======  =============  =============  =============  ======================

Release 2.1's clk_core insertion lies within 25 ps of release 1.1's at every
corner (the nominal rows differ from these by under 0.2 ps; the largest is
+24.7 ps at SS on the falling edge). A chip tree balanced to release 1.1's
models takes release 2.1 without a change of more than 25 ps; one balanced
to release 2.0's must lose about 190 ps at SS, 135 ps at TT and 100 ps at FF.
Inside the block the port registers stand within 13.2 ps of the mean at SS
(sign-off's port skew; 11.1 ps at TT, 12.1 ps at FF). clk_ring's insertion
moves by under 4 ps from release 1.1's (mean 187.4 ps rise at SS).

Port timing. Against release 1.1's views, at SS: input setup up to 304.1 ps
shorter (pred_ready), input hold up to 132.1 ps shorter (scan_in[15] on
clk_ring), output late (clock to output) up to 224.1 ps earlier
(sample_ready) and output early up to 152.2 ps earlier (scan_out[12]);
against release 2.0's, output late up to 350.4 ps earlier (sample_ready) and
input hold up to 339.3 ps shorter (desc_data[3]), with input setup up to
330.3 ps longer (desc_data[3]). Check the new models against your budgets; the
port budgets of Timing at the block edge are unchanged.

The output transitions rose. In the views the largest late transition at SS
is 401.6 ps (scan_out[9]) against 239.2 ps in release 1.1 and 241.8 ps in
release 2.0, and the mean of the 80 output rows 140.3 ps against 60.6 and
66.0 ps; pred_data[0] reads 131.4 ps (35.8 ps in release 1.1). The output
ports' buffers stand farther from their pins in this layout (100.6 um on
average against 48.4 um in release 2.0). Sign-off judges the port drivers at
its own 5 fF load and passes (at most 246.9 ps at SS, limit 320 ps), but
check your receivers' transition limits with these models. The same long
port wires make the models' output hold up to 21.5 ps optimistic against the
flat block in the views' top-level session at SS (19.8 ps at FF,
scan_out[13]; release 2.0: 9.5 ps at FF): keep that margin on the block's
output hold at the top. A later layout puts each output buffer beside its
pin.

Power. The workload's power at TT falls from 66.3 to 63.8 mW, 47.6 mW of it
the macros' estimates; the logic's share falls from 18.70 to 16.15 mW: 2.65
mW less in the clock network (616 clock cells in place of 782 and 187
balancing buffers, and 404 hold cells in place of 2,112 buffers), 0.12 mW
more in the registers. The static drop is 2.16% on VDD
and 2.20% on VSS, within 3%.

Spare cells. scripts/spare_list.tcl on run full21e's database writes a list
equal line for line to doc/spares_release20.csv: the 554 spare cells stand
where they stood in release 2.0, and the map of Changes in release 2.0 holds
for this layout. Every placed cell lies within 37.6 um of an island.


Changes in release 2.0
======================

Release 2.0 is the 950 MHz grade of release 1.1: the same function, ports,
handshakes and slot, with clk_core at 1.052 ns (950.6 MHz). It is built and
signed off in run full20c (runs/full20c.rst: SIGNOFF PASS, every own check
passes). The figures below come from that run.

Period and port budgets. The port budgets in ps stay those of the table in
Timing at the block edge, since your logic does not get faster with the
block, so every clk_core port has 124 ps less inside the block. clk_ring and
scan shift stay at 100 MHz. Inside the block, the solver's latency rises from
304 to 358 cycles and the filter finishes a block one cycle later; a block
still takes 745 cycles at 16x16. Nothing of this is seen at the ports beyond
the time at which a block's predictions start. As in release 1.1, the four
reset synchronizer flip-flops are the only ones outside the scan chains, and
the handshake flags fall at the edge at which the internal reset rises.

Abstract and pins. The outline, the pins, their layers, shapes and order,
and the LEF are release 1.1's: the flow places every signal pin from release
1.1's pin table (flow/pins_release11.csv), and ``make views`` compares the
views' LEF line for line with release 1.1's (flow/abstract_release11.lef) and
the pin table's 163 signal rows with release 1.1's; both are equal in run
full20c.

Models. clk_core's tree is a trunk from the west pin with eight region taps,
and every register is balanced to the latest group. The models' clock
insertion therefore rises: scripts/compare_releases.py on the views of runs
full11 and full20c gives the mean register insertion of clk_core 219.0 ps
later than release 1.1's at SS, 153.6 ps at TT and 117.6 ps at FF, and the
clock-to-output times and input hold times rise with it (output late up to
+307.4 ps at SS on scan_out[8], input hold up to +280.4 ps at SS on
desc_data[3]). Input setup falls, by up to 414.2 ps at SS on pred_ready,
whose path into the block is shorter. Balance your clock to the block's
clk_core latency in release 2.0's models. The top-level session of the views
reports, as for release 1.1, output hold in the models up to 9.51 ps more
optimistic than the flat block at FF (scan_out[14]).

Power. The workload's power at TT rises from 60.3 to 66.3 mW (47.6 mW of it
the macros' estimates, which are those of the specification at 850 MHz).
The static drop is 2.18% on VDD and 2.23% on VSS, within 3%; as a what-if
with the macros' estimates scaled by 950/850 (sign-off's power and ir checks
run with signoff/whatif_macro_power.toml on run full20c's layout), the
workload takes 68.8 mW and the drop is 2.23% on VDD and 2.28% on VSS.

Spare cells. The layout carries 554 spare cells in 16 islands, 1.00% of the
cells, for metal-only changes: 76 INVx1, 52 BUFx2, 75 NAND2x1, 72 NOR2x1, 52
AOI21x1, 49 OAI21x1 and 48 AO22x1 (a two-input multiplexer with a spare
inverter on one input pair), 98 scan flip-flops (SDFHx1) and the 32 tie
cells that hold their inputs. Every row site lies within 37.9 um of an
island. The gates' inputs are tied and their outputs open; the spare
flip-flops are clocked from a free-running leaf of clk_core, their D is tied
and they are stitched into the scan chains, so a change that uses one adds
no clock sink. doc/spares_release20.csv lists every spare cell with its
master and place (written by scripts/spare_list.tcl from run full20c's
database), and this is its map of the islands (north up, 2 um a column, 4 um
a line; '#' a macro, '.' rows, a letter an island):

::

  +-----------------------------------------------------------------------------------------------------------------------------------------------------------------+
  |                                                                                                                                                                 |
  | .......................#########....########## #########....########## #########....#########......................................#####.......#####........... |
  | .......................#########....########## #########....########## #########....#########.jjjj..............................mmm#####.......#####........... |
  | .......................#########....########## #########....########## #########....#########......................................#####.......#####........... |
  | ........bbbb...........#########....########## #########....########## #########....#########......................................#####.......#####........... |
  | .........bb............#########....########## #########....########## #########....#########......................................#####.......#####........... |
  | .......................#########....########## #########....########## #########....#########......................................#####.......#####...pppp.... |
  | .......................#########....########## #########....########## #########....#########......................................#####.......#####........... |
  | .......................#########.ddd########## #########.fff########## #########....#########......................................#####.......#####........... |
  | .......................#########....########## #########....########## #########.hhh#########.................................................................. |
  | .......................#########....########## #########....########## #########....#########..................kkkkk........................................... |
  | .......................#########....########## #########....########## #########....#########..................kkkkk........................................... |
  | ............................................................................................................................................................... |
  | ............................................................................................................................................................... |
  | ........................................................................................................................................nnnnn.................. |
  | ....aaaa............cccc....................................................................................................................................... |
  | ..................................................................gggg................................................................................oooo..... |
  | ..................................................................gggg......................................................................................... |
  | ..........................................eeee..............................................iiii..................llll......................................... |
  | ..........................................eeee................................................................................................................. |
  | ............................................................................................................................................................... |
  +-----------------------------------------------------------------------------------------------------------------------------------------------------------------+
  a island  0 at ( 14.1, 21.7) um, 36 cells
  b island  1 at ( 22.2, 64.9) um, 45 cells
  c island  2 at ( 46.1, 21.7) um, 44 cells
  d island  3 at ( 71.8, 50.9) um, 13 cells
  e island  4 at ( 90.1,  7.7) um, 40 cells
  f island  5 at (119.2, 49.8) um, 13 cells
  g island  6 at (138.1, 16.3) um, 43 cells
  h island  7 at (166.6, 45.5) um, 18 cells
  i island  8 at (190.2,  9.9) um, 42 cells
  j island  9 at (193.4, 74.7) um, 27 cells
  k island 10 at (229.4, 40.1) um, 61 cells
  l island 11 at (234.2,  9.9) um, 33 cells
  m island 12 at (260.7, 73.6) um, 29 cells
  n island 13 at (278.3, 25.0) um, 50 cells
  o island 14 at (306.1, 18.5) um, 31 cells
  p island 15 at (307.2, 58.5) um, 29 cells

Changes in release 1.1
======================

Function. A block whose coefficient clamp acts (Hermon-CCP specification,
Coefficients) now predicts from the default set for both components, 512 at
every position, as a block with a failed pivot does. It still counts in the
status field coef_saturations and not in solver_fallbacks (Hermon-CCP
interface, Status). Every other block predicts as in release 1.0.1, and the
ports, the ring's register map, the latencies and the handshakes are
unchanged. Hermon-CCP specification, Changes by release, gives the reason and
the blocks of the test vectors that change.

Layout. The release is release 1.0.1's routed database with one gate of the
solver replaced by two: an AOI21 out, an AND3x1 and a NOR2x1 in, placed in
the sites of three fill cells beside their pins. No other cell moved or
changed size, and the clock tree's cells are unchanged. The pins, their
shapes, layers and order, the outline, the power grid and the M7 straps are
the same, and so is the abstract: release 1.1's LEF and pin table are equal
byte for byte to release 1.0.1's (runs full10 and full11). The
detailed router routed the patch's 6 nets, the 165 scan-enable nets and 42
more nets again (run full11 lists them). The GDS, netlist and SPEF are
release 1.1's.

Models. The port timing that the views measure under the sign-off derates
moved by at most 2 ps against release 1.0.1's (scripts/compare_releases.py
on the views of runs full10 and full11), since the router moved parts of the
clock trunks:

.. list-table:: Largest change of the port timing, release 1.1 less release 1.0.1 (ps)
   :header-rows: 1

   * - quantity
     - SS
     - TT
     - FF
   * - clock insertion (mean register)
     - +0.60
     - +0.57
     - +0.56
   * - input setup
     - -1.97
     - -1.63
     - -1.48
   * - input hold
     - +1.58
     - +1.15
     - +1.09
   * - clock-to-output, late
     - +1.67
     - +1.37
     - +1.23
   * - clock-to-output, early
     - +1.56
     - +1.25
     - +1.13
   * - output transition
     - +0.61
     - +0.60
     - +0.59

compare_views passes on release 1.1's late and early models at every corner,
most optimistic item 0.00 ps, as for release 1.0.1. In the top-level session
the models' differences from the flat block are those of release 1.0.1 within
0.01 ps: output hold +9.58 ps at scan_out[6] and input hold +4.90 ps at
desc_data[5] at FF, output hold +7.25 ps at scan_out[14] at SS, setup within
+0.30 ps. Read release 1.1's libraries as the section Reading the models at
the top describes; nothing else in this guide changes.


What you receive
================

``make views`` builds the hand-off views of release 1.1 under build/views/1.1
from the routed database, after the flow has reached it; ``make views
RELEASE=1.0.1`` builds release 1.0.1's under build/views/1.0.1. ``make views-build`` builds them from
the routed database as it stands, without running the flow first. Both accept
``PD_WORK`` (the flow's work folder) and ``PD_VIEWS`` (the output folder).

==============================  ==========================================================
file                            contents
==============================  ==========================================================
hermon_ccp.gds                  the routed block merged with the kit's cells and the
                                256x64 macros, streamed with the cut stack's layer map
hermon_ccp.lef                  the abstract: outline, pins on their layers, and M1 to M7
                                obstructed over the whole outline but the pins
hermon_ccp_SS.lib,              late timing models of the func mode at the slow, typical
hermon_ccp_TT.lib,              and fast corners under the sign-off derates, library names
hermon_ccp_FF.lib               hermon_ccp_SS, hermon_ccp_TT and hermon_ccp_FF, cell
                                hermon_ccp
hermon_ccp_SS_early.lib,        the early models of the same corners, with the same cell,
hermon_ccp_TT_early.lib,        pins and arcs, library names hermon_ccp_SS_early,
hermon_ccp_FF_early.lib         hermon_ccp_TT_early and hermon_ccp_FF_early
hermon_ccp.v                    the routed gate-level netlist, scan chains stitched
hermon_ccp_SS.spef,             the parasitics of the routed design, one file for each
hermon_ccp_TT.spef,             corner
hermon_ccp_FF.spef
hermon_ccp_func.sdc,            the block's constraints of the func and shift modes, as
hermon_ccp_shift.sdc            sign-off reads them
hermon_ccp_scan_chains.txt      every scan chain, with its clock, its length and its
                                flip-flops from scan_in to scan_out
pins.csv, pins.rst              every pin shape, and the pin tables of this guide
stack/make_platform.py,         the M7 stack set-up and the list of what it removed
stack/CUT.txt
compare.txt                     the models and the abstract held against the routed block
top_FF.txt, top_SS.txt          the top-level session on the models and on the flat block
==============================  ==========================================================

Each corner is built in an OpenROAD session of its own, which loads only that
corner's Liberty. The session extracts the parasitics and writes them,
reads the func mode's constraints, writes the timing model's table and then
measures the block's own timing at its ports, once under the sign-off derates
and once without them. The abstract is written in the SS session.
A session that loads several corners would give the fast model the slow
clock-to-output, which hides hold misses at the top.

The installed write_timing_model leaves the derates out, and it writes one
arc for each output, the latest change, which a timer also uses for hold.
scripts/derate_model.py therefore writes the two hand-off libraries of each
corner from the arcs of that model and the block's own figures under the
sign-off derates (5% OCV on cells and nets, 10% on the macros), which the same
session measures:

====================  ========================================  ===============================
arc                   late library                              early library
====================  ========================================  ===============================
setup at an input     largest setup requirement, by the input   the same
                      transition (0 to 200 ps)
hold at an input      largest hold requirement, one value       the same
clock to output       latest arrival at the pin, by the load    earliest arrival at the pin, by
                      (0 to 100 fF)                             the load (0 to 100 fF)
output transition     slowest transition at the pin, by load    fastest transition at the pin,
                                                                by load
min_clock_tree_path   earliest register clock pin               the same
max_clock_tree_path   latest register clock pin                 the same
====================  ========================================  ===============================

The setup and hold requirements count the late derate on the data path and
the early derate on the capturing clock path, or the reverse for hold, as
sign-off does. Hold takes the requirement of an ideal edge, the largest over
the transitions measured, because a timer that reads the model sees a slower
edge at the pin than the block sees behind the same driver. The output tables
are indexed by the pin's capacitance plus your load and hold the arrival and
transition measured at the pin with that load, so they include the port wire
inside the block, which stands between the driving cell and your load.

The models are written from the func mode's constraints without their
set_driving_cell. The timing model generator counts an input's driving cell
into each arc of that input, the clock ports' too, so your own driver would
otherwise be counted twice. Model each port's driver in your own design.

The parasitics are extracted with the kit's extraction rules and the kit's via
resistances, which are what sign-off uses. ASAP7 has one set of extraction
rules, so the three SPEF files hold the same parasitics, each named for the
corner of the model that was timed with it.

The SDC files are the block's own mode constraints, in ps and fF. They source
the sign-off helper (/opt/signoff/sdc.tcl), which counts each port's external
delay from the mean clock arrival at the block's registers. They therefore
apply to the routed netlist with its parasitics, with ``::clock_tree_built``
set to 1, and not to the timing models.

The GDS is copied only after the layer check has found nothing on V7 or above
in it and in the routed DEF. The kit has no layout for fakeregfile_64x64, so
the two register files are empty cells in the GDS. Your merge must allow them
empty or supply their layout.

Reading the models at the top
-----------------------------

Read the late model of a corner with ``-max`` and its early model with
``-min``, after the standard cells of the same corner. OpenSTA links the
instance to the late model and takes each early arc from the cell of the same
name in the early model, pairing the arcs by their order, so both files must
come from the same build. Setup checks and the latest clock-to-output come from
the late model, and hold checks and the earliest clock-to-output from the early
model. Both models carry the same setup and hold requirements, so a tool that
reads one library still gets them, but it would time hold with the latest
clock-to-output.

The models already hold the block's derates. Apply your own derates to your
design, and set the cell derate of the block's instance back to 1.0, which
takes precedence over the design-wide setting. The wires that you route to the
block's pins keep your net derate. For an instance u_block at FF:

.. code-block:: tcl

   foreach library $ff_cell_libraries {
     read_liberty $library
   }
   read_liberty -max hermon_ccp_FF.lib
   read_liberty -min hermon_ccp_FF_early.lib
   read_verilog top.v
   link_design top

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late 1.05 -cell_delay
   set_timing_derate -early 0.95 -net_delay
   set_timing_derate -late 1.05 -net_delay
   set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_block]

Create clk_core and clk_ring on the clocks that reach the block's clock pins
and propagate them. The arcs count the block's own clock tree from its clock
pins. Hold scan_en at 0, as the block's func constraints do. rst_core_n and
rst_ring_n have a setup check and no hold check, as in the block's
constraints, which also hold each reset wire to one clk_core period from the
driving edge whatever the clock latency. The models cannot carry that bound,
so keep the reset's arrival at the pin well inside it.

``make views`` ends with scripts/top_session.tcl at FF and SS, which does
this for a small top. A register on the right clock drives each block input
from its output and captures each block output, with the clocks at top ports
and scan_en held at 0. The session is run twice in OpenSTA. The first run reads
the models as above. The second reads the block's routed netlist and the
corner's SPEF under the instance, with the sign-off derates and the exceptions
of the func constraints placed inside the block. For each block port it writes
the worst setup and hold slack of both runs, prints the worst hold path of the
models in full, and reports how far the models' slack exceeds the flat slack.
top_FF.txt and top_SS.txt in the views hold its output. The session fails
when a port is timed in only one of the runs, when a port net of the flat run
does not carry the capacitance that the block's SPEF gives it, or when the two
models differ in their arcs.

Checks of the views
-------------------

``make views`` ends with scripts/compare_views.py, which writes compare.txt
and fails the target on any of these:

* a figure of a late or early model that is optimistic by more than 1 ps
  against the routed block's own figure at the same corner under the sign-off
  derates, for setup and hold at each input at every input transition
  measured (0, 20, 50, 100 and 200 ps), the latest clock-to-output (late
  model) or the earliest (early model) at the constraints' load and the pin's
  own capacitance, and the clock insertion at the earliest and the latest
  register clock pin; from release 2.2 the clock-to-output at each load
  measured (0, 2, 5, 10, 20 and 50 fF). A smaller setup or hold requirement, an earlier latest
  or a later earliest change, and a later earliest or an earlier latest
  insertion count as optimistic. Pessimism is reported with its figure.
* an output transition of a model that differs by more than 1 ps from the
  block's at the constraints' load, and from release 2.2 at each load
  measured
* a setup, hold or clock insertion figure of write_timing_model's table that
  differs by more than 1 ps from the block's own figure without the derates,
  or a clock-to-output figure of that table that is more than 1 ps faster
  (one more than 5% slower is noted: from release 2.2 the models take every
  output's tables from the block's own figures, not from this table)
* an arc in any model that the block does not show, a figure of the block
  that a model lacks, or a late and an early model whose arcs differ
* a pin of the abstract whose layer or rectangles differ from the routed
  database, or whose shape is not on the edge and layer of the database's pin,
  any layer in the abstract that the cut technology LEF does not define or
  that the cut removed, an obstruction that overlaps a pin on its layer, and
  any part of the outline on M1 to M7 that is neither obstructed nor inside
  a pin's clearing (the pin grown by the layer's minimum spacing)

The late and early models are written from the same measurement that the
comparison reads, so the comparison holds the files to that measurement, and
write_timing_model's table to the block. The top-level session under Reading
the models at the top times the models against the block's own netlist and
parasitics in a top and is the independent view of them. Up to release 2.1
its differences were reported, not judged; from release 2.2 ``make views``
fails when the models' slack exceeds the flat block's by more than 2 ps at
any port, in setup or hold, at SS or FF. The check was seen to fail on
release 2.1's views (17 port checks at SS and 25 at FF over 2 ps, run
views21a in the run record "Release 2.1's views: output load in the
models").

The comparison was seen to fail on run full1's views, on a model with one
setup value raised by 200 ps, on the FF model offered as the SS model, on an
abstract with an M8 obstruction and a pin moved from M4 to M5, and on a
missing model. On run full10's views it was seen to fail on the SS model of
release 1.0 offered as both the late and the early SS model, and on the
abstract of release 1.0, as the run record "Hand-off views under the sign-off
derates, run full10" shows.

The project's layer check (scripts/check_layers.py) reads only GDS and DEF
files and fails on any other file, so the abstract's layers are held to the
cut stack by the comparison instead.

.. list-table:: Figures of run full10, views
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - late and early models less block under the sign-off derates, most
       optimistic item of any arc
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
   * - most pessimistic item, hold at an input at a 200 ps transition
       (sample_data[35])
     - +45.0 ps
     - +39.4 ps
     - +30.6 ps
   * - write_timing_model's table less block without derates, setup, hold
       and insertion
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
   * - write_timing_model's table less block without derates,
       clock-to-output (worst, scan_out[3])
     - +14.4 ps
     - +9.4 ps
     - +6.7 ps
   * - abstract, obstruction rectangles on M1, M2, M3, M6 / M4 / M5 / M7
     - 1 each / 77 / 91 / 118
     -
     -
   * - abstract, uncovered area of the outline outside the pin clearings
     - 0 on every layer
     -
     -
   * - time to build the corner's views, 4 threads, three corners side by side
     - 9.3 min
     - 8.9 min
     - 9.0 min
   * - time of the top-level session (model and flat runs)
     - 1.3 min
     -
     - 1.5 min
   * - time of the whole ``make views-build``
     - 12.3 min
     -
     -


The M7 stack
============

The product has no M8 or M9, and the block uses nothing above M7. The stack
set-up is a script that builds a run-time copy of the installed ASAP7 platform
with the upper layers removed. It removes layers only, so the kit's rule
decks still apply. Build it from the installed kit with::

   python3 stack/make_platform.py --kit $FLOW_HOME/platforms/asap7 --out <folder>

In the repository, ``make platform`` builds it as build/platform/asap7_m7.
Read the abstract and the GDS with that copy's technology LEF and layer map,
so that your tools see the layers that the block was routed on.

=======================  ==================================================
part of the platform     removed
=======================  ==================================================
technology LEF           layers V7, M8, V8, M9, V9 and Pad; vias VIA78,
                         VIA89 and VIA9Pad; via rules M8_M7, M9_M8 and
                         Pad_M9
routing tracks           M8, M9 and Pad
RC settings              the via resistances of V7 and V8
KLayout layer map        M8, M9, V7, V8 and V9 with their pin and label
                         layers, and the connections M7-V7-M8, M8-V8-M9
                         and M9-V9-Pad
extraction rules         metals above M7 and their couplings
=======================  ==================================================

stack/CUT.txt lists each removal that the script made. The layer check reads
the routed GDS and DEF and fails on any shape on V7 or above.

.. list-table:: Figures of run full10, stack
   :header-rows: 1

   * - Figure
     - Value
   * - layer check on the routed GDS and DEF
     - PASS, nothing on V7, M8, V8, M9, V9 or Pad
   * - layers named in the abstract
     - 13, M1 to M7 and the kit's six threshold layers, all in the cut
       technology LEF
   * - total capacitance extracted, kit's rules against the cut copy's rules
     - 51.0 pF against 53.0 pF


Pins
====

The block is placed between the reconstruction buffer to the north and chroma
reconstruction to the south. The sample stream enters on the north edge, the
predictions leave on the south edge, and the descriptors, ring, clocks,
resets and scan use the west edge. No pin is on the east edge.

Signal pins are 24 nm wide and 84 nm deep, on M4 along the west edge and on M5
along the north and south edges. The flow's pin placer orders the pins inside
the regions that Hermon-CCP specification, Pins, gives each interface, so the
order of bits along an edge can change from run to run. Each port is
registered inside the block. Timing was closed with a BUFx2_ASAP7_75t_R
driving each input and a 5 fF load on each output.

The pin tables below are generated by scripts/pin_table.tcl from the routed
database of run full10, and ``make views`` writes them as pins.rst with every
shape in pins.csv. Do not edit them by hand. The full list of pins by position
is in Pin positions, at the end of this guide.

Figures of run full10, pins (generated):

The die is 320.76 x 80.19 um. Positions are pin centres in um from the south-west corner,
measured from the south along the west edge and from the west along the north and south edges.

=========  =====  =====  ====  =======  =======
interface  edge   layer  pins  from     to
=========  =====  =====  ====  =======  =======
sample     north  M5     66    40.908   47.148
pred       south  M5     22    126.444  136.812
clk        west   M4     2     21.804   77.676
desc       west   M4     34    1.644    79.404
ring       west   M4     4     13.740   19.692
rst        west   M4     2     18.444   25.644
scan       west   M4     33    1.836    76.812
=========  =====  =====  ====  =======  =======


Clocks
======

===========  ===========  ============================================
clock        port         frequency
===========  ===========  ============================================
clk_core     clk_core     950.6 MHz (1052 ps)
clk_ring     clk_ring     80 to 100 MHz, running without stops,
                          asynchronous to clk_core
===========  ===========  ============================================

clk_core must run at least six times faster than clk_ring, as Hermon-CCP
interface, Ports, requires. Both trees start at the west pins, and no clock
leaves the block. Each clock port drives a BUFx12f_ASAP7_75t_L placed at its
pin, which feeds the tree. Each macro's clock pins are driven by a buffer of
their own beside the macro, which is fed by a tap buffer beside the nearest
leaf of the register tree. The flow's constraints limit the slew on every
clock path to 60 ps at every corner.

The port budgets in Hermon-CCP interface, Ports, count from the mean clock
arrival at the block's registers, not from the clock port. Build your tree so
that your registers that face the block are clocked when the block's
registers are, which is the mean insertion delay below after the edge reaches
the block's clock port. The models carry the clock insertion as
min_clock_tree_path and max_clock_tree_path arcs on each clock port, for a
tree builder that balances to them.

The table gives the insertion delay from the clock port to the register clock
pins under the sign-off derates, with an ideal edge at the port and no driver.
The port registers are the registers that capture an input or launch an
output. Their skew is sign-off's figure, the largest distance of a port
register's arrival from the mean, which sign-off measures with a
BUFx2_ASAP7_75t_R driving the clock port.

.. list-table:: Figures of run full10, clocks (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core, insertion to the 6,755 register clock pins
     - 301.8 to 455.7
     - 229.1 to 350.7
     - 188.6 to 292.4
   * - clk_core, mean insertion, macros left out
     - 355.5
     - 271.9
     - 225.6
   * - clk_core, insertion to the port registers
     - 303.4 to 439.5
     - 230.3 to 339.5
     - 189.7 to 285.0
   * - clk_core, skew at the 202 port registers (limit 58.8)
     - 55.9
     - 46.2
     - 41.5
   * - clk_core, mean arrival with the BUFx2 driver
     - 369.5
     - 281.3
     - 232.3
   * - clk_ring, insertion to the 161 register clock pins
     - 169.8 to 282.2
     - 129.9 to 215.8
     - 108.0 to 178.8
   * - clk_ring, mean insertion
     - 184.9
     - 141.9
     - 118.3
   * - clk_ring, skew at the 102 port registers (limit 500)
     - 2.8
     - 2.8
     - 2.8


Timing at the block edge
========================

The external delays that the block allows are given in Hermon-CCP
interface, Ports. They hold in both directions of each interface, count from
the mean clock arrival at the block's registers, and have a minimum of 0.
Setup uncertainty is 35 ps and hold uncertainty 8 ps, with 5% OCV on cells
and nets and 10% on the macros.

The hold margin at the block edge is what remains when every external delay is
at its minimum of 0. For an input, it is the time from the end of the latest
hold requirement to the mean arrival. For an output, it is the time from the
mean arrival to the earliest change at the pin, which your capturing register
can spend on its own hold time and skew. The figures are measured under the
sign-off derates, before the hold uncertainty.

.. list-table:: Figures of run full10, hold at the block edge (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk_core inputs, margin before the mean arrival (worst pin)
     - 26.1 (desc_data[5])
     - 23.7 (desc_data[5])
     - 21.4 (desc_data[5])
   * - clk_core outputs, earliest change after the mean arrival (worst pin)
     - 85.7 (scan_out[0])
     - 57.2 (scan_out[0])
     - 40.7 (scan_out[0])
   * - clk_ring inputs, margin before the mean arrival (worst, scan_in[15])
     - 25.3
     - 20.2
     - 18.5
   * - clk_ring outputs, earliest change after the mean arrival (worst,
       scan_out[15])
     - 209.5
     - 151.9
     - 115.6
   * - sign-off hold slack of the whole block, func mode
     - 19.5
     - 15.5
     - 3.2

In shift mode the external delay of every port may be up to 40% of the 10 ns
period. scan_en has this budget from both clocks: it must settle within 4 ns
after the clk_core edge at the clk_core registers, clock gates and memory
enables, and within 4 ns after the clk_ring edge at the clk_ring registers,
and must not change before either edge. Because the two clocks are
asynchronous, switch scan_en where both budgets hold, for example with both
clocks run in phase from one tester clock. hermon_ccp_shift.sdc sets this
budget, and sign-off times it at SS, TT and FF.


Resets
======

Each clock domain has an active-low reset pin. Each pin is synchronized on its
domain's clock by two flip-flops, for assertion and for release, and may
change at any time.

=============  ==============================  ================================
reset          minimum length                  condition
=============  ==============================  ================================
rst_core_n     8 clk_core cycles low           clk_core running
rst_ring_n     8 clk_ring cycles low           clk_ring running
=============  ==============================  ================================

Counting the first rising edge after the pin falls as edge 1, the internal
reset rises at edge 2, where sample_ready, desc_ready and pred_valid fall, and
the registers take their reset values at edge 3. Counting the first rising edge after the pin rises as edge 1, the logic
runs from edge 3. At power-up, run both clocks, hold both pins low for their
minimum lengths and release them in any order.

After a core reset the core asks the ring for its configuration, and
desc_ready stays 0 until the copy has arrived and rises within 12 clk_ring
cycles after the later of the two reset pins rises. clk_ring must therefore
run, and the ring must be out of reset, before descriptors can be accepted. A
core reset discards every block in flight, so restart the descriptor link and
the sample stream at a block boundary. A ring reset alone does not disturb the
core's blocks. It returns lambda to 0x001000, and the core takes that value
for the blocks that it loads after its copy. The effect of each reset alone is
given in Hermon-CCP interface, Resets.


Programming the ring
====================

The configuration ring is a 48-bit shift register on clk_ring in each block.
Several blocks can share one ring. Each block's ring_out then drives the next
block's ring_in, and all blocks share ring_shift and ring_update. Each block
holds one configuration field, lambda, in bits 23:0 of its word, with reset
value 0x001000. Bits 47:24 are reserved. The rules below follow Hermon-CCP
interface, Configuration ring.

1. Hold ring_shift high for 48 clk_ring cycles for each block on the ring and
   shift in the words, bit 0 first and the word of the block farthest from
   your end first. Put lambda in bits 23:0 and 0 in bits 47:24.
2. Raise ring_update for exactly one clk_ring cycle. At that edge each block
   takes bits 23:0 of its word as the new lambda, and its shift register takes
   the block's status word. ring_shift is ignored at that edge. A ring_update
   held high for a second cycle writes the status word just loaded as a new
   lambda.
3. Shift out the status words on ring_out while you shift in the next words.
   To read status without changing lambda, shift the current lambda in again.

You may raise ring_update at any time outside a ring reset, also in the first
cycle after one, and no update is lost. Each time the shadow register takes a value, a guard of 8 clk_ring
cycles starts. An update that comes while the guard runs waits, and its value
reaches the shadow when the guard expires, at most 7 clk_ring cycles after
the update. Of several updates inside one guard, only the last takes effect,
so the lambda in force is always the last one written. The guard also follows
the ring's answer to the core after a core reset and its announce after a ring
reset, and an update in either guard waits in the same way.

A block takes the lambda that the core holds when the block is loaded and
keeps it through all stages. The core copies the shadow within 6 clk_core
cycles of the clk_ring edge at which the shadow took the value.

* A block whose first sample beat was transferred before the update's edge
  uses the old lambda.
* A block whose descriptor is transferred more than 7 clk_ring cycles and 6
  clk_core cycles after the update's edge uses the new lambda. At 100 MHz and
  850 MHz that is 77.1 ns.
* A block in between uses one of the two, and the same one in all stages.

The status word reflects the counters at a clk_core edge at most 16 clk_ring
cycles before the update that loads it, once both domains have been out of
reset for 32 clk_ring cycles. Before that the word can also be 0 after a ring
reset, or carry the counters from before the end of either reset. Each word is
the counters at one clk_core edge. Its fields are given in Hermon-CCP
interface, Configuration ring.


Scan
====

The design has full scan with 16 chains, from scan_in[i] to scan_out[i].
Chains 0 to 14 are on clk_core and chain 15 is on clk_ring. No chain holds more
than 500 flip-flops. To shift, set scan_en to 1, run both clocks at 100 MHz
and hold both reset pins high. The four reset synchronizer flip-flops are not
on any chain, so the internal resets follow their pins during shift. The
memories are disabled while scan_en is 1.

The kit's scan flip-flop has only a QN output, so each flip-flop inverts the
bit that it passes on. Your pattern tool must take the polarity of each cell
from its place in the chain. hermon_ccp_scan_chains.txt lists every chain with
its clock and length, and its flip-flops in order from scan_in to scan_out.

.. list-table:: Figures of run full10, scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each chain
   * - 0 to 13
     - clk_core
     - 450
   * - 14
     - clk_core
     - 445
   * - 15
     - clk_ring
     - 159
   * - shift simulation of every chain on the routed netlist
     - both
     - PASS, 7,752 bits


Power
=====

The supply pins are the M7 straps VDD and VSS, which run north to south over
the full height of the outline and end on the north and south edges. Feed
them at both ends, where your grid continues them on M7 at the same x
positions. No supply reaches the block above M7.

The block's grid is built from its data flow and macro row, as Hermon-CCP
specification, Power grid and metal stack, explains. The two register files
stand 21.6 um (four strap pitches) off the east core edge, so that straps on
both sides of them feed them, and M5 pairs every 1.08 um cross them to carry
their current off their thin M4 supply rails.

========  ===============  ========  ======================  ===========================
layer     direction        width     pitch                   connects to
========  ===============  ========  ======================  ===========================
M1, M2    east-west rails  0.018 um  along the cell rows     the cells
M5        north-south      0.216 um  a pair every 5.4 um,    M2 below, M6 above and the
                                     every 1.08 um over the  macros' M4 supply pins
                                     register files
M6        east-west        0.288 um  a pair every 5.4 um     M5 and M7
M7        north-south      0.544 um  a pair every 5.4 um     M6, and the supply pins
========  ===============  ========  ======================  ===========================

Static IR drop inside the block is held to 3% of the supply on each rail,
measured from the ends of the M7 straps. The analysis feeds each strap at both
ends through an ideal source on a square of the strap's width, and draws the
power of the sustained workload at the typical corner, with 3 mW for each
256x64 macro and 1.5 mW for each 64x64 macro (estimates given by the
requirements). The drop of your grid up to the strap ends adds to the block's
drop, so your grid's share of the chip's budget is what the 3% leaves.

.. list-table:: Figures of run full10, power
   :header-rows: 1

   * - Figure
     - Value
   * - VDD straps (from the pin table)
     - 58 on M7, 0.544 um wide, x = 5.500 to 313.300 um, every 5.400 um
   * - VSS straps (from the pin table)
     - 59 on M7, 0.544 um wide, x = 4.860 to 318.060 um, every 5.400 um
   * - feed points
     - 116 on VDD and 118 on VSS, one at each end of each strap
   * - M7 tracks taken by the straps
     - 23.3% (limit 25%)
   * - power of the sustained workload, TT
     - 60.3 mW, of which 44.9 mW in the macros
   * - static drop, VSS
     - 2.00% (14.0 mV of 0.70 V), worst at the west register file
       (u_matrix0)
   * - static drop, VDD
     - 2.02% (14.2 mV), worst at the clk_core leaf buffer
       clkbuf_leaf_9_clk_core_regs


What the models leave out
=========================

The timing models are what the routed block shows at its pins at their
corner under the sign-off derates, with the limits given under Checks of the
views. These parts of the block's timing are not in them.

* The port wires, in part. A Liberty cell has one capacitance for each pin,
  so your driver sees the block's port wire as a lumped load, and the models
  give an output at the pin for a lumped load (from release 2.2, tables over
  0 to 50 fF). From release 2.2 every port's buffer stands within 3.6 um of
  its pin, so that wire is a few microns, and the top-level session finds the
  models within 0.22 ps of the flat block (Changes in release 2.2). A
  resistive wire of yours on an output is still seen as its capacitance
  alone; the session's top wires carry none. Up to release 2.1 the flat block
  gave some ports less slack than the models did, most at the outputs on
  long wires and in hold (see the table below).
* The shift mode. The models are of the func mode, with scan_en held at 0, so
  scan_en has no arc. Time the shift mode flat, with hermon_ccp_shift.sdc,
  and deliver scan_en within its budget (Timing at the block edge).
* Power and noise. The models carry no power tables and no noise data. The
  SPEF files hold the coupling capacitances for your own crosstalk analysis.
* The macros' corners. Both macros have only a typical timing view, which
  every corner reads, so figures that rest on them are estimates.

The abstract obstructs M1 to M7 over the whole outline. On M4, M5 and M7 it
leaves a clearing around each pin, the pin grown by the layer's minimum
spacing (24 nm on M4 and M5, 32 nm on M7) and cut at the outline, so your
router reaches each pin from outside the block. The clearings use the plain
minimum spacing only, not the wide-metal or end-of-line rules, and the supply
straps are meant to be continued north and south on M7, not reached from the
side. The via layers are not obstructed.

.. list-table:: Figures of run full10, models against the block and in a top (ps, worst item)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - models less block under the sign-off derates, most optimistic item of
       any arc (compare.txt)
     - 0.00
     - 0.00
     - 0.00
   * - model slack less flat slack, input hold (top session)
     - -4.65 (desc_data[5])
     -
     - +4.89 (desc_data[5])
   * - model slack less flat slack, input setup (top session)
     - +0.30 (sample_data[45])
     -
     - +0.06 (desc_valid)
   * - model slack less flat slack, output hold (top session)
     - +7.25 (scan_out[14])
     -
     - +9.58 (scan_out[6])
   * - model slack less flat slack, output setup (top session)
     - -0.50 (scan_out[3])
     -
     - -0.15 (scan_out[0])

A positive figure of the top session is the worst optimism of the models
against the flat block, and a negative one means that no port is optimistic.
In hold, 14 of the 40 outputs at FF (15 at SS) and 3 of the 92 inputs at FF
are optimistic by more than 1 ps. The session was not run at TT.

The models of release 1.0 (run full9) were written without the derates and
with one clock-to-output arc for each output. Against sign-off's view of the
block they were optimistic by up to 41.8 ps in setup at SS (pred_ready), 29.3
ps in hold (sample_data[36]), 34.5 ps in the latest clock-to-output
(scan_out[12]) and 267.5 ps in the earliest (pred_valid), and their abstract
left the east 2.16 um of the outline open. Replace such views with these.


Known weaknesses
================

Release 1.1 (run full11) signs off: SIGNOFF PASS with 30 checks, frozen
against release 1.0.1's database among them, and 31 with ``--release``. The own
checks read the same clock-path slew as run full10's table below. Its worst
data-pin slew is 242.8 ps at SS, on an SE pin of a scan-enable net that the
ECO routed again (231.5 ps in release 1.0.1, limit 320 ps), and its hold at
FF +3.1 ps (+3.2 ps). Besides the patch's 6 nets, the ECO routed the 165
scan-enable nets and 42 nets that the router's repair moved, among them parts
of the clock trunks; the run record lists them.

Run full10 signs off. The verdict line of sign-off in its log is::

   SIGNOFF PASS hermon_ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check of sign-off that applies passes, among them routing, DRC, LVS,
the static IR drop, the data-pin slew and the comparison of the netlist with
the RTL, and setup and hold are met in both modes at every corner. The
project's own checks pass too. The table gives their lines from the log of
run full10, and for the clock-path slew the worst pin of each corner from
build/clock_slew.txt.
The shift mode reads the same clock-path slew as the func mode.

.. list-table:: Figures of run full10, project's checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock-path slew, SS
     - ``SS func: 8494 clock pins read, worst 54.6 ps at
       clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit``
   * - clock-path slew, TT
     - ``TT func: 8494 clock pins read, worst 51.9 ps at
       clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit``
   * - clock-path slew, FF
     - ``FF func: 8494 clock pins read, worst 53.3 ps at
       clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit``
   * - clock-path slew, every corner and mode
     - ``check_clock_slew: PASS at every corner and mode, see
       build/clock_slew.txt``
   * - scan shift simulation
     - ``SCAN PASS: 7752 bits checked over 16 chains``
   * - four-state simulation
     - ``FOURSTATE PASS: no unknown control output in 3500 cycles, 256
       predictions``
   * - layer check
     - ``check_layers: PASS, nothing on V7 M8 V8 M9 V9 Pad in 2 files``
   * - SLVT share
     - ``check_vt_share: PASS SLVT 8.1% of 56417 cells (limit 28%)``
   * - floorplan check
     - ``check_floorplan: PASS``
   * - all of the project's checks
     - ``own-checks: PASS``

These weaknesses were found in the runs up to run full10. Run full10
reuses run full9's routed database, so the figures of the layout below are
run full9's, and run full10 gives the same.

* Setup at SS has 10.0 ps of margin in run full9, on the path from
  u_solver.result_q[9] to u_solver.coef_cb[15].
* Hold at FF has 3.2 ps of margin, on the path from u_filter.luma_raddr[3]
  to addr_in[3] of the macro in u_luma1. The path ends at a macro whose
  timing view is typical only, so the figure is an estimate.
* The timing ECO takes the wires off every signal net (56,472 nets in run
  full9) and routes the design again. The far pins of the two heaviest data
  nets, net6221 (99 loads) and net5051 (87 loads), came out up to 38% slower
  after a re-route than on the flow's route, with their wire length and layers
  unchanged, as the run record "Clock split over 58 ps, runs full7 and full8"
  shows. The ECO repairs slew on the flow's route, so it repairs every pin over
  224 ps at SS, 30% under the limit of 320 ps. A pin at 224 ps that slows by
  38% reads 309 ps. In run full9 the worst data-pin slew at SS is 231.5 ps,
  at _095049_/B.
* The swap stage gives the SLVT cell to the last clock buffers of a late port
  register, and it finds the port registers and their mean arrival by its own
  rules. In run full9 it finds 174 port registers of clk_core with a mean
  arrival of 416.1 ps at SS, where sign-off finds 202 with a mean of
  369.5 ps. Its target of 40 ps after its own mean was set below sign-off's
  limit of 58.8 ps without a derived margin. In run full9 it
  swapped clkbuf_leaf_40_clk_core_regs, and sign-off puts
  u_core_rst_sync.sync_q[1] 55.9 ps after the mean, 2.9 ps inside the limit.
* In the top-level session of run full10 the models give more hold slack
  than the flat block at 14 outputs at FF (up to 9.6 ps, scan_out[6]) and at
  three inputs at FF (up to 4.9 ps, desc_data[5]), as What the models leave
  out describes. Release 2.2 closes this: its models lie within 0.22 ps of
  the flat block, and the session fails above 2 ps.
* The block's own timing gave the same arrival at an output pin for any
  load from 0 to 20 fF (scan_out[6] at SS), since a load set after the timer
  had run was timed with the old load until the parasitics were read again.
  From release 2.2 the views read the parasitics again after each load, and
  the models' tables follow the load.

These weaknesses do not depend on the run.

* pred_ready is not captured straight into a register. It pops the output
  queue and counts finished blocks in the same cycle, so its setup is the
  largest of the clk_core inputs in the models.
* The datapath registers of the solver and the filter are not reset. The
  control, the flags and every handshake are.
* The flow's own extraction reads the cut platform's extraction rules, which
  give more capacitance than the kit's rules that sign-off and the views use
  (see Figures of run full10, stack). The flow's timing is therefore slightly
  pessimistic against sign-off.


Pin positions
=============

The tables below are generated by scripts/pin_table.tcl from the routed
database of run full10 (``make views`` writes them as pins.rst). Replace them
as a whole with those of a later run.

North edge, 66 pins:

========  ===============  =========  =====
position  pin              direction  layer
========  ===============  =========  =====
40.908    sample_data[0]   input      M5
41.004    sample_data[32]  input      M5
41.100    sample_data[58]  input      M5
41.196    sample_data[2]   input      M5
41.292    sample_data[18]  input      M5
41.388    sample_data[61]  input      M5
41.484    sample_data[53]  input      M5
41.580    sample_data[45]  input      M5
41.676    sample_data[25]  input      M5
41.772    sample_data[24]  input      M5
41.868    sample_data[21]  input      M5
41.964    sample_data[11]  input      M5
42.060    sample_data[14]  input      M5
42.156    sample_data[10]  input      M5
42.252    sample_data[7]   input      M5
42.348    sample_data[51]  input      M5
42.444    sample_data[43]  input      M5
42.540    sample_data[54]  input      M5
42.636    sample_data[50]  input      M5
42.732    sample_data[47]  input      M5
42.828    sample_data[44]  input      M5
42.924    sample_data[41]  input      M5
43.020    sample_data[39]  input      M5
43.116    sample_data[36]  input      M5
43.212    sample_data[33]  input      M5
43.308    sample_data[30]  input      M5
43.404    sample_data[28]  input      M5
43.500    sample_data[63]  input      M5
43.596    sample_data[22]  input      M5
43.692    sample_data[1]   input      M5
43.788    sample_data[17]  input      M5
43.884    sample_data[29]  input      M5
43.980    sample_data[42]  input      M5
44.076    sample_valid     input      M5
44.172    sample_data[9]   input      M5
44.268    sample_data[3]   input      M5
44.364    sample_data[52]  input      M5
44.460    sample_data[34]  input      M5
44.556    sample_data[5]   input      M5
44.652    sample_data[15]  input      M5
44.748    sample_data[56]  input      M5
44.844    sample_data[23]  input      M5
44.940    sample_data[60]  input      M5
45.036    sample_data[35]  input      M5
45.132    sample_data[49]  input      M5
45.228    sample_data[12]  input      M5
45.324    sample_data[48]  input      M5
45.420    sample_data[40]  input      M5
45.516    sample_data[62]  input      M5
45.612    sample_data[55]  input      M5
45.708    sample_data[38]  input      M5
45.804    sample_data[37]  input      M5
45.900    sample_data[8]   input      M5
45.996    sample_data[20]  input      M5
46.092    sample_data[4]   input      M5
46.188    sample_data[57]  input      M5
46.284    sample_data[27]  input      M5
46.380    sample_ready     output     M5
46.476    sample_data[46]  input      M5
46.572    sample_data[16]  input      M5
46.668    sample_data[26]  input      M5
46.764    sample_data[31]  input      M5
46.860    sample_data[6]   input      M5
46.956    sample_data[19]  input      M5
47.052    sample_data[59]  input      M5
47.148    sample_data[13]  input      M5
========  ===============  =========  =====

South edge, 22 pins:

========  =============  =========  =====
position  pin            direction  layer
========  =============  =========  =====
126.444   pred_data[10]  output     M5
126.636   pred_data[16]  output     M5
126.732   pred_data[14]  output     M5
126.828   pred_data[11]  output     M5
127.116   pred_data[19]  output     M5
128.940   pred_data[12]  output     M5
129.036   pred_data[13]  output     M5
129.132   pred_data[15]  output     M5
130.092   pred_data[18]  output     M5
130.188   pred_ready     input      M5
131.052   pred_data[17]  output     M5
132.300   pred_data[0]   output     M5
133.932   pred_data[4]   output     M5
136.044   pred_data[3]   output     M5
136.140   pred_data[2]   output     M5
136.236   pred_data[7]   output     M5
136.332   pred_data[1]   output     M5
136.428   pred_data[5]   output     M5
136.524   pred_data[8]   output     M5
136.620   pred_valid     output     M5
136.716   pred_data[9]   output     M5
136.812   pred_data[6]   output     M5
========  =============  =========  =====

West edge, 75 pins:

========  =============  =========  =====
position  pin            direction  layer
========  =============  =========  =====
1.644     desc_data[0]   input      M4
1.740     desc_data[2]   input      M4
1.836     scan_in[3]     input      M4
1.932     desc_data[5]   input      M4
2.028     scan_in[14]    input      M4
2.124     scan_out[2]    output     M4
2.220     scan_in[10]    input      M4
2.316     desc_data[4]   input      M4
2.412     desc_data[3]   input      M4
2.508     scan_in[12]    input      M4
2.604     desc_data[1]   input      M4
7.788     scan_out[1]    output     M4
10.284    scan_in[15]    input      M4
10.764    scan_out[11]   output     M4
11.052    desc_valid     input      M4
13.740    ring_out       output     M4
14.028    desc_ready     output     M4
15.180    ring_in        input      M4
16.524    scan_out[15]   output     M4
17.388    scan_in[2]     input      M4
18.444    rst_ring_n     input      M4
18.828    ring_update    input      M4
19.692    ring_shift     input      M4
21.804    clk_ring       input      M4
22.476    scan_in[6]     input      M4
22.572    scan_in[13]    input      M4
22.668    scan_in[7]     input      M4
23.724    scan_out[5]    output     M4
24.876    scan_out[6]    output     M4
25.452    scan_out[0]    output     M4
25.644    rst_core_n     input      M4
26.604    scan_in[1]     input      M4
26.892    scan_out[12]   output     M4
27.468    scan_out[9]    output     M4
31.212    scan_in[8]     input      M4
31.404    scan_in[11]    input      M4
32.172    scan_out[7]    output     M4
32.556    scan_out[13]   output     M4
34.860    scan_out[4]    output     M4
37.356    scan_in[0]     input      M4
38.988    scan_out[14]   output     M4
42.156    scan_out[10]   output     M4
47.244    scan_out[8]    output     M4
48.204    scan_in[9]     input      M4
51.276    scan_in[5]     input      M4
67.308    scan_out[3]    output     M4
71.820    scan_in[4]     input      M4
76.812    scan_en        input      M4
76.908    desc_data[9]   input      M4
77.004    desc_data[8]   input      M4
77.100    desc_data[7]   input      M4
77.196    desc_data[6]   input      M4
77.292    desc_data[31]  input      M4
77.388    desc_data[30]  input      M4
77.484    desc_data[29]  input      M4
77.580    desc_data[28]  input      M4
77.676    clk_core       input      M4
77.772    desc_data[27]  input      M4
77.868    desc_data[26]  input      M4
77.964    desc_data[25]  input      M4
78.060    desc_data[24]  input      M4
78.156    desc_data[23]  input      M4
78.252    desc_data[22]  input      M4
78.348    desc_data[21]  input      M4
78.444    desc_data[20]  input      M4
78.540    desc_data[19]  input      M4
78.636    desc_data[18]  input      M4
78.732    desc_data[17]  input      M4
78.828    desc_data[16]  input      M4
78.924    desc_data[15]  input      M4
79.020    desc_data[14]  input      M4
79.116    desc_data[13]  input      M4
79.212    desc_data[12]  input      M4
79.308    desc_data[11]  input      M4
79.404    desc_data[10]  input      M4
========  =============  =========  =====

Supply pins, straps that run the full height of the outline:

===  =====  ======  =====  =====  =======  =====
net  layer  straps  width  first  last     pitch
===  =====  ======  =====  =====  =======  =====
VDD  M7     58      0.544  5.500  313.300  5.400
VSS  M7     59      0.544  4.860  318.060  5.400
===  =====  ======  =====  =====  =======  =====
