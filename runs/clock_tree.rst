===========================
Clock tree experiments
===========================

Run flow's routed database had its gated branches up to 120 ps ahead of the
free registers at the fast corner, while its own tree report, on the
platform's clock-wire estimate, showed them balanced. The tree builder had
put the macros and the four clock gates on a macro tree and delayed the
register tree by nine buffers to match wire delays that routing did not
give. These experiments rebuilt the tree on run flow's placed database
(3_place.odb, commit cda66c8) with ``clock_tree_synthesis
-sink_clustering_enable -repair_clock_nets`` and read the clock arrivals
with placement parasitics. They ran outside the repository's flow, in a
scratch work area, at NUM_CORES 8.

Mean arrival of each branch, in ps, latest at the slow corner:

==========================  =====  =====  =====  =====  =====  ======  ==========
variant                     s1     s2     s3     s4     free   macros  clk_ring
==========================  =====  =====  =====  =====  =====  ======  ==========
stock                       629.5  624.1  624.0  599.7  622.0  617.2   241.2
macro pins off              487.5  478.0  494.2  479.3  485.7  561.7   241.2
macro pins off, M5 wires    417.5  422.6  423.3  397.9  409.6  480.4   215.5
same, macros one level up   417.5  422.6  423.3  397.9  470.3  530.6   215.5
same, own macro buffers     404.0  420.5  423.7  397.7  419.9  442.5   218.5
same, buffers every 40 um   404.0  420.3  422.6  397.7  420.4  443.1   219.0
same, buffers every 60 um   404.9  401.7  420.9  415.7  426.3  449.1   219.0
==========================  =====  =====  =====  =====  =====  ======  ==========

"macro pins off" takes the macros' clock pins off clk_core for the tree and
hangs them on the nearest register-tree leaf afterwards; "M5 wires" sets
``set_wire_rc -clock -layer M5``; "own macro buffers" feeds each macro from
a buffer of its own beside its pins, driven from the net ahead of the nearest
leaf. The flow now takes that variant (flow/pre_cts.tcl, flow/post_cts.tcl):
branch means within 26 ps of each other and the macros 18 to 23 ps later.

The stock estimate agreed with itself but not with routing, so the flow
judges the tree only after the routed parasitics are extracted.

Clock-network slew stayed high at leaf-buffer inputs, where one net of the
tree spans up to 90 um: 167 ps at the slow corner with buffers every 40 um,
166 ps with 60 um. ``repair_clock_nets -max_wire_length 40`` after the tree
brought the worst to 61 ps but moved the latest register arrival from 469 to
551 ps, so it was not taken. Sign-off judges the clock pins at the typical
corner (60 ps).
