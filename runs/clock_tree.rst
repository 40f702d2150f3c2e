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


Clock-path slew
---------------

Run full1 missed the 60 ps clock-pin bar, and the flow SDC's clock-path limit
is back (60 ps at every corner). The experiments below built the tree on run
names' placed database (same design as run full1), hung the macros, and read
the slew at every clock-network pin and the register arrivals at the slow
corner on placement parasitics with M5 clock wires. "worst" is the worst pin
of each kind in ps; the spread is the earliest to the latest register arrival
of the clk_core trees (the gated branches and the free registers).

=========================================  ========  ==========  ===========  ==========  ==============
variant                                    register  tree-buffer  macro-buffer  macro pin  spread (ps)
                                           CLK       input        input
=========================================  ========  ==========  ===========  ==========  ==============
tree as in run full1                       189.7     191.4 (65)   199.2        41.2        404 to 507
same, ``set_max_transition -clock_path``   189.7     191.4 (65)   199.2        41.2        404 to 507
characterized for 50 ps, tap buffers       189.5     154.3 (63)   30.9         38.7        404 to 501
clusters of 12 in 20 um, buffer at leaf    101.3     148.0 (97)   80.1         88.5        391 to 483
buffers every 30 um, BUFx8 at macro        189.6     171.6 (64)   112.6        71.1        404 to 508
clustering levels 2 or 3, tap buffers      189.5     154.3 (63)   30.9         38.7        404 to 501
wires cut at 80 um, BUFx8 at macro         55.9      114.5 (49)   118.1        71.3        397 to 528
wires cut at 60 um, tap buffers            49.5      83.9 (28)    28.6         38.7        407 to 556
wires cut at 45 um, tap buffers            42.6      55.9 (0)     28.6         38.7        469 to 648
=========================================  ========  ==========  ===========  ==========  ==============

The figure in brackets counts tree-buffer inputs over 60 ps. The limit in the
SDC, the characterization slew (``configure_cts_characterization -max_slew``),
the clustering levels and the buffer distance left the tree's last level
alone: its nets join a branch point to 6 to 19 leaf buffers over 95 to 175 um
of wire, and a BUFx24 there still meets 110 to 190 ps at its far loads. Only
cutting those wires (``repair_clock_nets``) brings them under the bar, and
each cut adds a stage to some branches only, which spreads the arrivals.
The macro feed differs between rows, as named: run full1's BUFx24 beside the
macro fed from the nearest leaf's input net; a BUFx8 there instead; the
buffer beside the leaf; or "tap buffers", where a BUFx4f beside the nearest
leaf feeds the BUFx24 beside the macro. In the last two rows both clock ports
also get a BUFx12f at their pins.

Run full2 took the 60 um cut and run full3 the 45 um cut, each in a full
flow with the same design, so that the routed layout decided between the
slew and the spread. On the routed layouts, with sign-off's parasitics
(scripts/check_clock_slew.sh), worst clock-network pin:

=======  ==========================  ==========================  =========================
run      SS                          TT                          FF
=======  ==========================  ==========================  =========================
full2    73.1 ps, 19 pins over 60    71.9 ps, 10 pins over 60    75.1 ps, 16 pins over 60
full3    59.8 ps, none over          54.0 ps, none over          54.5 ps, none over
=======  ==========================  ==========================  =========================

Both worst pins are leaf-buffer inputs. full3's figures are from its final
layout; before its ECO was run again it read 59.4, 53.6 and 54.0 ps. The spread of register arrivals after the tree
(placement parasitics, slow corner) was 377 to 488 ps in full2 and 392 to
503 ps in full3. Setup closed in both (+6.4 ps and +44.2 ps at SS). Hold
closed in full2; in full3 it missed by 0.9 ps at FF on one input-port path
after the first ECO and closed at +6.8 ps after the second. The flow takes
the 45 um cut.

The clock-path slew check was seen to fail on bad input before it joined
make signoff: on run full1's layout (worst 183.9 ps at SS, 185.9 ps at TT and
195.0 ps at FF, all at clkbuf_macro_3/A, with the limit at 60 ps), on the
flow SDC without a limit, on a limit given as a variable, on a missing TT
SPEF, on a header-only SPEF, on an FF SPEF with its 414 clock nets removed
(without the parasitics check the worst pin would have read 45 ps and
passed), on an SDC with no clock and with no mode given. With the limit set
to 200 ps it passed on run full1's layout at every corner and mode.
