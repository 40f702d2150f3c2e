=====================================================
Closure run with the 45 um clock-wire cut, run full3
=====================================================

Run full3 is run full2's design with clock wires cut at 45 um after the tree.
Synthesis, floorplan and placement ran from an empty build on commit
8c58b50, and the clock tree to the GDS on commit 2343ab1 (a side branch; its
stage inputs equal those of commit b180253 on main). The ECO stage then ran
again on commit b180253 (kit extraction rules, slew repair after hold, hold
buffers at endpoints that repair leaves, port nets renamed after their
ports), and ``make signoff THREADS=8`` ran on a clone of commit b180253,
reusing every other stage by the content of its inputs. It is the best routed database of this round.
The verdict was SIGNOFF FAIL with 21 checks passing; routing, ir, drc, lvs
and clocks failed only because that commit still held their rows in
signoff/pending, and each passes.

.. image:: pictures/full3_routed.png

Before and after
----------------

====================  =============================  =============================  =============================
figure                run full1                      run full2 (60 um)              run full3 (45 um)
====================  =============================  =============================  =============================
router markers        18,534                         0                              0
DRC, judged rules     16,240                         0                              0 (21,845 in stock rules)
LVS                   FAIL                           PASS                           PASS
structure             PASS                           FAIL (clock-port nets)         PASS
IR drop VDD / VSS     3.59% / 3.70%                  2.03% / 2.01%                  2.03% (14.2 mV) / 2.01% (14.1 mV)
clock network, SS     184 ps                         73.1 ps, 19 pins over 60       59.8 ps, none over
clock network, TT/FF  186 / 195 ps                   71.9 / 75.1 ps                 54.0 / 54.5 ps
clock-pin slew, TT    86.2 ps                        48.1 ps                        26.1 ps
data-pin slew, SS     354 ps on 2 pins               419 ps on 21 pins              330 ps on 2 pins
setup SS / hold FF    +55.5 / +6.1 ps                +6.4 / +6.4 ps                 +44.2 / +6.8 ps
port skew             34.4 ps                        37.5 ps                        29.2 ps
rtl registers         2,942 of 7,122                 669 of 7,104                   672 of 7,107
placed cells          57,046                         56,652                         56,665
====================  =============================  =============================  =============================

Setup and hold, ps:

=====  ===============  ================  ================
mode   SS               TT                FF
=====  ===============  ================  ================
func   +44.2 / +20.9    +230.5 / +16.0    +298.6 / +6.8
shift  +956.1 / +20.9   +1031.7 / +16.0   +1072.1 / +6.8
=====  ===============  ================  ================

The worst drop per rail, five instances each:

=====  ===========================================  =========
rail   instance                                     drop (mV)
=====  ===========================================  =========
VDD    hold7937, luma_capture_q[3][32], fill        14.2
VSS    u_matrix0.u_macro                            14.1
VSS    u_matrix1.u_macro                            13.7
VSS    u_chroma0.u_macro                            13.5
VSS    chroma_capture_q[1][48], _101322_            13.4
=====  ===========================================  =========

.. image:: pictures/full3_ir_vss.png

The tool's own lines:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 79 s
   OPEN  electrical   11 of 13 items passed, 301 s
           fail slew/func/SS: 2 pins over; worst _059523_/A 0.3297 ns (at most 0.32), wire9070/Y 0.3278 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 308 s
   OPEN  rtl          4 of 6 items passed, 1590 s
           fail registers: 672 of 7107 registers' next states differ from the RTL: u_filter.queue_data[0], ...
   SIGNOFF FAIL hermon_ccp (not signed off): 21 passed; failed: routing, ir, drc, lvs, clocks; open: rtl, electrical

The clock-path slew check:

.. code-block:: text

   SS func: 8527 clock pins read, worst 59.8 ps at clkbuf_leaf_16_clk_core_regs/A (buffer input), 0 over the 60.0 ps limit
   TT func: 8527 clock pins read, worst 54.0 ps at clkbuf_leaf_16_clk_core_regs/A (buffer input), 0 over the 60.0 ps limit
   FF func: 8527 clock pins read, worst 54.5 ps at clkbuf_leaf_16_clk_core_regs/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: PASS at every corner and mode, see build/clock_slew.txt

What it decided
---------------

* The 45 um cut meets the clock-path limit at every corner and mode, with
  0.2 ps to spare at SS, and setup and hold close with it.
* Renaming the port nets in the ECO clears the structure check.
* The two pins over 320 ps are driven by HB1xp67 cells that the ECO's repair
  took as wire buffers: the ECO did not apply the flow's dont-use list, so it
  also made all 178 of its hold buffers HB4xp67. The ECO now applies the list
  (commit 6c452a9), not yet through a run.
* The register comparison is unchanged: the filter's constant carry-save
  bits and renamed queue.
