==========================================================
Full run with the filter's live-bit registers, run full4
==========================================================

Run full4 is the first layout of the filter that holds only its live bits
(commit 8b2728a). Synthesis, floorplan, placement, clock tree, routing and
the ECO ran from an empty build on a clean clone of 8b2728a; the clone was
then moved to commit 6018120 (records and an empty signoff/pending, no stage
input changed), and ``make signoff THREADS=8`` ran on it, reusing every
stage by the content of its inputs.

The verdict was SIGNOFF FAIL with 28 checks passing. rtl and electrical pass.
The one check that failed is clocks, on port skew: one register's clock came
1.6 ps late. The clock-path slew check, which make signoff also runs, failed
on five leaf-buffer inputs. Run full5 then changed only the clock-buffer
flavours, on this layout (its record is "Clock-buffer flavour swap on run
full4's layout, run full5").

.. image:: pictures/full5_routed.png

The picture is drawn from run full5's routed DEF. That run changes no shape, so it
shows this layout too.

Before and after
----------------

=====================  ==============================  ==============================
figure                 run full3                       run full4
=====================  ==============================  ==============================
rtl                    OPEN, 672 of 7,107 differ       PASS, 6 of 6 items
electrical, SS         330 ps on 2 pins                295.9 ps, none over
setup SS / hold FF     +44.2 / +6.8 ps                 +6.8 / +5.6 ps
port skew, SS          29.2 ps                         60.4 ps (limit 58.8)
clock network (own)    59.8 / 54.0 / 54.5 ps           63.0 / 60.8 / 62.6 ps (SS / TT / FF)
clock-pin slew, TT     26.1 ps                         26.2 ps
IR VDD / VSS           2.03% / 2.01%                   2.03% (14.2 mV) / 2.00% (14.0 mV)
router, DRC, LVS       0, 0, PASS                      0, 0 (21,913 in stock rules), PASS
placed cells           56,665                          56,560
registers              7,107 in the RTL comparison     6,908 flip-flops in the netlist
=====================  ==============================  ==============================

Setup and hold, ps (TNS 0 at every corner and mode):

=====  ===============  ================  ================
mode   SS               TT                FF
=====  ===============  ================  ================
func   +6.8 / +18.2     +178.4 / +15.8    +250.9 / +5.6
shift  +959.8 / +18.2   +1030.8 / +15.8   +1070.4 / +5.6
=====  ===============  ================  ================

Setup at SS is 37 ps less than in run full3. Before the ECO the worst path
ended at u_solver.coef_cb[14] with -1.3 ps; the ECO resized one cell on it.
The ECO's report::

   before   slow  setup WNS     -1.3 ps  TNS       -1.3 ps  hold WNS      7.1 ps
   before   fast  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS    -12.0 ps
   new cells 297, resized or moved 1, removed 0, nets touched 585
   after    slow  setup WNS      6.8 ps  TNS        0.0 ps  hold WNS     21.1 ps
   after    fast  setup WNS    254.6 ps  TNS        0.0 ps  hold WNS      5.6 ps

The worst drop per rail:

=====  ==============================================  =========
rail   instance                                        drop (mV)
=====  ==============================================  =========
VDD    clkbuf_tap_5 and the fill beside it             14.2
VDD    clkbuf_leaf_9_clk_core_regs                     14.2
VSS    u_matrix0.u_macro                               14.0
VSS    u_matrix1.u_macro                               13.6
VSS    chroma_capture_q[1][54]                         13.6
=====  ==============================================  =========

.. image:: pictures/full4_ir_vss.png

The tool's lines that failed, and the verdict:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 436 s
   PASS  electrical   13 of 13 items passed, 209 s
   FAIL  clocks       15 of 16 items passed, 977 s
           fail port_skew/func/SS/clk_core: 0.060427 ns (at most 0.0588), u_core_rst_sync.sync_q[1]$_DFF_P_/CLK at 0.4299, mean 0.3695; 1 of 202 port registers over
   SIGNOFF FAIL hermon_ccp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

The clock-path slew check:

.. code-block:: text

   check_clock_slew: SS func: 8492 clock pins read, worst 63.0 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 5 over the 60.0 ps limit
   check_clock_slew: TT func: 8492 clock pins read, worst 60.8 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 2 over the 60.0 ps limit
   check_clock_slew: FF func: 8492 clock pins read, worst 62.6 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 4 over the 60.0 ps limit

The five inputs over 60 ps at SS are the BUFx24 leaf buffers 45, 46, 48, 49
and 50 of clk_s3. All ten leaf buffers on that net hang on one wire-cut
buffer, wire6987 (BUFx16f, SLVT), which sits 13 um west of the nearest of
them, and the net spans 26 x 24 um. In a timing session on sign-off's
parasitics, a BUFx24 in its place only brought the worst input from 63.0 to
60.8 ps, so the net needs a second driver.

What it decided
---------------

* With only live bits in the filter, the RTL comparison passes on the routed
  netlist.
* The ECO's dont-use list holds data-pin slew on a new layout too.
* Two clock faults remain, both in wires that the clock-wire cut left: the
  reset synchronizer of clk_core sits behind two small wire-cut buffers after
  its leaf (port skew), and one wire-cut buffer drives ten leaf buffers
  (clock-path slew).
