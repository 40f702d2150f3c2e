=================
Integration notes
=================

Hermon-CCP is delivered as one flat hard block for a decoder pipe of the
camera and video SoC. It is routed on ASAP7 with signal routing and the power
grid on M1 to M7, in an outline of 320.76 x 80.19 um (run trial14) with its long edges north and south.
It contains about 50,000 standard cells, six fakeram_256x64 macros and two
fakeregfile_64x64 macros. The ports and registers are specified in
Hermon-CCP interface, and the design in Hermon-CCP specification.


What you receive
================

The Makefile builds the hand-off views from a clean checkout with the
installed tools (make views). The views come from the routed database, which
no run has signed off yet.

======================  ===================================================================
view                    contents
======================  ===================================================================
GDS                     the routed block merged with the kit's cells and the 256x64 macros
LEF abstract            the outline, the pins on their sides, and obstructions on M1 to M7
Liberty                 the timing model of the ports, from the routed design
netlist                 the gate-level Verilog, with the scan chains stitched
SPEF                    the extracted parasitics of the routed design
SDC                     one file for each mode, constraints/func.sdc and constraints/shift.sdc
M7 stack set-up         the script that builds the cut platform from the installed kit
run records             the table of runs and a record of each run that decided something
======================  ===================================================================

The kit has no GDS for fakeregfile_64x64, and the two register files are
empty cells in the merged GDS. Your GDS merge must allow them empty or supply
the layout. The macros have typical timing views only. Figures that rest on
them, including their access time and power, are estimates.

The stack set-up removes V7, M8, V8, M9, V9 and Pad from a copy of the ASAP7
platform, with every via, via rule, track, RC setting and KLayout layer or
connection that names them. Use the same copy when you read the views, so
that your tools see the layers that the block was routed on. The routed
design has no shape or via on V7 or above.


Placement and pins
==================

The block is placed between the reconstruction buffer to the north and chroma
reconstruction to the south.

=======  ======================================================================
side     ports
=======  ======================================================================
north    sample_valid, sample_ready, sample_data[63:0]
south    pred_valid, pred_ready, pred_data[19:0]
west     desc_valid, desc_ready, desc_data[31:0], ring_in, ring_out, ring_shift,
         ring_update, clk_core, clk_ring, rst_core_n, rst_ring_n, scan_en,
         scan_in[15:0], scan_out[15:0]
east     none
=======  ======================================================================

The sample pins sit near the west end of the north edge, above the unpacker,
and the prediction pins on the south edge below the filter. Each port is
registered inside the block, and you can budget each interface separately.
The block's timing was closed with a BUFx2_ASAP7_75t_R driving each input, a
5 fF load on each output and the external delays given in Hermon-CCP
interface, Ports.


Clocks and resets
=================

Drive clk_core at 850 MHz and clk_ring at 100 MHz or less. The two clocks are
asynchronous to each other, within the ratio that Hermon-CCP interface, Ports,
requires for the ring's crossings. Both clock trees start at the west pins, and
no clock leaves the block.

rst_core_n and rst_ring_n are active low and may be asserted and released at
any time, since each is synchronized on the clock of its domain. Hold each one
low for at least the minimum length in Hermon-CCP interface, Resets, with its
clock running. After a core reset, restart the descriptor link and the sample
stream at a block boundary. The core asks the ring for its configuration after
each core reset, so clk_ring must run and the ring must be out of reset before
desc_ready rises.


Programming the ring
====================

Several blocks can share one ring. Each block's ring_out drives the next
block's ring_in, and all blocks share ring_shift and ring_update.

1. After a reset, keep ring_update low for the time that Hermon-CCP
   interface, Update spacing after a reset, gives.
2. Shift in 48 bits for each block on the ring, bit 0 first and the block
   farthest from you first, with lambda in bits 23:0 and 0 in bits 47:24.
3. Raise ring_update for one clk_ring cycle. Each block takes its new lambda
   at that edge and loads its status word into the shift register.
4. Shift out the status words on ring_out while you shift in the next
   configuration. To read status without a change, shift in the current
   lambda again.
5. Leave at least the least spacing between two updates, since a closer
   update is ignored.

The blocks that take the new lambda are given in Hermon-CCP interface, When a
new lambda applies. If a core reset occurs while you program the ring, repeat
steps 1 to 3 after it, since an update that meets the ring's answer to the
core is ignored.


Scan
====

The design has 16 scan chains, from scan_in[i] to scan_out[i]. Chains 0 to 14
are on clk_core and chain 15 is on clk_ring. No chain has more than 500 flip-flops,
and the lengths are 451 flip-flops for chains 0 to 13, 440 for chain 14 and
134 for chain 15 (run trial14). To shift, set scan_en to 1 and run both
clocks at 100 MHz, with both reset pins held high. The memories are disabled
while scan_en is 1. The kit's scan flip-flop has only a QN output, so a chain
inverts a bit once for each flip-flop that it passes, and your pattern tool
must use the chain lengths to predict the polarity. The four reset
synchronizer flip-flops are not on any chain. The shift mode is timed with
4 ns of the 10 ns period on each scan port.


Power
=====

The supply pins are the M7 straps, which run north to south across the whole
outline. Feed them at their north and south ends, where your grid continues
them. The block's static IR drop is held to 3% of the supply on each rail,
measured from those ends, with 3 mW for each 256x64 macro and 1.5 mW for each
64x64 macro. In run full1 the block drew 60.4 mW in the sustained workload,
44.9 mW of it in the macros, and dropped 3.70% on VSS and 3.59% on VDD, over
the 3% limit at the east register file only. The straps stand in pairs every
5.4 um. The drop in your grid up to
the strap ends adds to the block's drop, and your grid must hold its share
within the chip's total budget.
