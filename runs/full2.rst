=====================================================
Closure run with the 60 um clock-wire cut, run full2
=====================================================

Run full2 is the flow of commit c81ed4b (the clock-tree step then stopped on
stale parasitics and went on from the tree with commit 1aac0ef, whose
content the later stages share), followed by ``make signoff THREADS=8`` on a
clean clone of commit 005d21d: every stage was reused by the content of its
inputs, and the views, sign-off and the own checks ran. It carries the RTL
changes of this round (the ring's waiting update, the constant and duplicate
registers taken out), the register-name hook, the matrix pair 21.6 um off the
east edge with M5 pairs every 1.08 um over it, the tap and port clock
buffers, clock wires cut at 60 um, and slew repair in the ECO. The verdict was
SIGNOFF FAIL with 20 checks passing.

.. image:: pictures/full2_routed.png

Before and after
----------------

====================  ===============================  ===============================
figure                run full1                        run full2
====================  ===============================  ===============================
router markers        18,534                           0
DRC, judged rules     16,240                           0 (21,700 in 15 stock rules)
LVS                   FAIL, 6 shapes missing           PASS
IR drop VDD / VSS     3.59% / 3.70% (25.9 mV)          2.03% (14.2 mV) / 2.01% (14.1 mV)
clock-pin slew, TT    86.2 ps (sign-off's check)       48.1 ps; PASS
clock network, SS     184 ps at a macro-buffer input   73.1 ps at a leaf-buffer input;
                                                       19 pins over 60 ps
data-pin slew, SS     354 ps on 2 pins                 419 ps on 21 pins
setup SS / hold FF    +55.5 ps / +6.1 ps               +6.4 ps / +6.4 ps
port skew             34.4 ps                          37.5 ps
rtl registers         2,942 of 7,122 not proved        669 of 7,104 differ
structure             PASS                             FAIL, the two clock ports
placed cells          57,046                           56,652
====================  ===============================  ===============================

Setup and hold, ps:

=====  =============  =============  =============
mode   SS             TT             FF
=====  =============  =============  =============
func   +6.4 / +20.1   +200.4 / +13.7  +299.6 / +6.4
shift  +960.7 / +20.1 +1034.2 / +13.7 +1073.6 / +6.4
=====  =============  =============  =============

The worst drop per rail, five instances each:

=====  ===========================================  =========
rail   instance                                     drop (mV)
=====  ===========================================  =========
VDD    luma_capture_q[3][24] and fill beside it     14.2
VSS    u_matrix0.u_macro                            14.1
VSS    u_matrix1.u_macro                            13.7
VSS    u_chroma0.u_macro                            13.5
VSS    chroma_capture_q[1][48], _101322_            13.4
=====  ===========================================  =========

.. image:: pictures/full2_ir_vss.png

The tool's own lines:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 72 s
           fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": clkbuf_port_clk_core.A, clkbuf_port_clk_ring.A
           fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": clk_core, clk_ring
   OPEN  electrical   7 of 13 items passed, 268 s
           fail slew/func/SS: 21 pins over; worst _059523_/A 0.419 ns (at most 0.32), wire9079/Y 0.4157 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 271 s
   OPEN  rtl          4 of 6 items passed, 1584 s
           fail registers: 669 of 7104 registers' next states differ from the RTL: u_filter.queue_data[0], ...
           note: 119 registers of the RTL have no partner: u_filter.s3_rows[0][94], u_filter.s3_rows[0][65], ...
           note: 84 registers of the final netlist have no partner: u_filter.position_y[0], ..., u_filter.queue_data[0][0], ...
   SIGNOFF FAIL hermon_ccp (not signed off): 20 passed; failed: structure, routing, ir, drc, lvs, clocks; open: rtl, electrical

routing, ir, drc, lvs and clocks failed only because their rows in
signoff/pending no longer had anything to hold; each passes.

The clock-path slew check (scripts/check_clock_slew.sh):

.. code-block:: text

   SS func: 8491 clock pins read, worst 73.1 ps at clkbuf_leaf_61_clk_s3/A (buffer input), 19 over the 60.0 ps limit
   TT func: 8491 clock pins read, worst 71.9 ps at clkbuf_leaf_61_clk_s3/A (buffer input), 10 over the 60.0 ps limit
   FF func: 8491 clock pins read, worst 75.1 ps at clkbuf_leaf_61_clk_s3/A (buffer input), 16 over the 60.0 ps limit

What it decided
---------------

* The floorplan and grid change closed the drop: 2.03% against 3%.
* The mended ECO keeps routing, DRC and LVS clean.
* With the wires cut at 60 um, every register and macro clock pin is within
  60 ps, but 19 leaf-buffer inputs are not. Run full3 cuts at 45 um.
* The port buffers were made on new nets that left the ports' names on the
  tree's nets, so the written netlist showed each buffer's input undriven.
  The ECO now gives each port's net the port's name.
* The hold buffers that the ECO adds load nets whose slew it had already
  repaired; it now repairs slew after hold as well.
* The register comparison now fails on the filter alone: bits of its
  carry-save rows that synthesis holds constant, and its output queue and
  position counters, which synthesis renames.
