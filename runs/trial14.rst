=====================================
Trial synthesis and placement, LANES
=====================================

This run took the full design, with all eight macros, from RTL to a placed
database on the designed floorplan at the slow corner, to choose the lane count
and to judge the floorplan. It was made with ``make place`` at commit 9dde8c4
into a work folder of its own (build/trial14), at NUM_CORES 8.

Lane count
----------

The specification asks for the lane count (14 or 21) whose placed cell count
comes nearest 50,000. Synthesis at 14 lanes gave 56,255 cells (11,921 um2
with the macros), and placement, after taps, scan swap and repair, 53,613
cells. A lane of three accumulators synthesized alone takes about 1,105 to
1,160 cells, so 21 lanes would add about 7,700 cells and place near 61,000.
14 lanes is therefore kept. S2 then takes 699 cycles for a 16x16 block (470 at
21 lanes), and the bench measures an interval of 745 cycles, under the goal of
800.

=========================  ==========  ==========
figure                     14 lanes    21 lanes
=========================  ==========  ==========
synthesized cells          56,255      not built
placed cells               53,613      about 61,000 (estimate)
cells a lane               about 1,130 about 1,040
S2 cycles, 16x16           699         470
block interval (bench)     745         516 (smoke bench)
=========================  ==========  ==========

Floorplan
---------

The outline script sized the core from the scan-size cell area (12,518 um2
with macros) at 52% utilization: core 316.44 x 75.87 um, die 320.76 x
80.19 um, 4:1. The floorplan check passed every item: macro orientations MY
and R0 in facing pairs, 10 um pin channels, a 15 um channel between the
register files, no cell in a halo, pin sides, M2 to M7, grid straps on 11.8%
of the M7 tracks, and 16 chains of at most 451 flip-flops.

.. image:: pictures/trial14_place.png

Timing and congestion
---------------------

Placed timing at the slow corner met the period::

   placement parasitics: setup WNS 35.0 ps, TNS 0.0 ps, hold WNS -8.4 ps
   global route parasitics: setup WNS 14.5 ps, TNS 0.0 ps

   35.0 ps  pred_ready -> u_sched.blocks_done_q[6]/D
   47.8 ps  pred_ready -> u_sched.blocks_done_q[7]/D
   51.3 ps  u_solver.result_q[6]/QN -> u_solver.coef_cr[30]/D

Global routing had no overflow (M2 34%, M3 29%, M4 16% used). The worst path
runs from the pred_ready port through the filter's queue pop into the block
counter, which shows that pred_ready is not captured straight into a register.
Hold was not repaired yet at this stage (-8.4 ps).

Not checked here: clock tree, routing, the fast corner and every sign-off
check after placement.
