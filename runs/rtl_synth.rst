====================================================================
RTL against the synthesized netlist, filter registers, run rtl-synth
====================================================================

Run rtl-synth tests the filter change of commit 8b2728a before any layout.
Synthesis ran from an empty build on a clone of 8b2728a (``make synth``), and
sign-off's rtl check then ran alone with the synthesized netlist in the place
of the final one: a copy of signoff/hermon_ccp.toml, kept out of the
repository, whose ``odb`` names ``1_synth.odb`` in place of ``6_final.odb``,
run as ``signoff run <copy> --only rtl -j 4 --out build/signoff/diag_rtl``.
No layout was built in this run; the full run that follows repeats the check
on the routed netlist.

Cause found in run full3
------------------------

Sign-off compares the netlist with the RTL register by register. In run
full3 (and full2) every register that failed was in the filter or fed by it.
The registers of the RTL that the synthesized netlist lacked, found by
listing the flip-flops of both (the RTL read as sign-off reads it, and
``1_2_yosys.v``):

==============================================  =============================================
RTL registers                                   why synthesis removed them
==============================================  =============================================
s3_rows bits 31:30 (row 0), 31:29 and 3:0       constant for every input (a SAT proof with
(row 1), 31:30 and 9:0 (row 2)                  Yosys on each output bit of the tree)
s3_rows row 0 bit 0                             reaches only sum bits that rounding drops
s2_negative and s2_double, digit 5              constant 0 for a 10-bit unsigned regressor
s2_single digit 5 and s2_negative digit 4       equal (both bit 9 of the regressor); synthesis
                                                kept one name for some regressors and the
                                                other name for the rest
width_last_high[3]                              equal to words_last[1]
row_top columns 0 and 17                        no tap reads them
==============================================  =============================================

Their RTL readers were then free: the prediction, the output queue and the
position counters (through the last column) could not be matched, which made
the 672 registers of run full3.

Result
------

With commit 8b2728a the RTL holds none of these registers. The synthesized
netlist has a flip-flop for every RTL register of the filter (the only
names left on one side are five select bits in the solver's sequencer,
which sign-off pairs on its own). The tool's lines::

   signoff 1.6d: diag_rtl (block, asap7)
   PASS  rtl          6 of 6 items passed, 100 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

=====================  ==============================  ==============================
figure                 run full3 (routed, b180253)     run rtl-synth (synthesized, 8b2728a)
=====================  ==============================  ==============================
rtl verdict            OPEN, 4 of 6 items              PASS, 6 of 6 items
registers that differ  672 of 7,107                    0
check time             1,590 s                         100 s
=====================  ==============================  ==============================

The filter unit bench (with and without stalls), the unit benches, the top
bench and sign-off's lock, design, bench and coverage checks pass on commit
8b2728a.
