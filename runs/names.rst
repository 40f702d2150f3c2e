==========================================================
Register names and the mended ECO, run names
==========================================================

Run names is ``make signoff THREADS=8`` on a clean clone of a side branch
(commit b28c769), which is run full1's design (RTL of fa887b8) with two
changes that landed on main as ab936c6 and fbd8291 (the synthesis hook
flow/synth_names.tcl, which maps register arrays to flip-flops before
synthesis widens them) and 93a034d (the ECO writes its database before its
closing extraction). The flow ran to the final stage in one session and the
final stage and sign-off in the next, from the same build folder (the stages
are stamped by the content of their inputs, so none was redone). The verdict
was SIGNOFF FAIL with 24 checks passing.

Before and after
----------------

=====================  =================================  =================================
figure                 run full1                          run names
=====================  =================================  =================================
router markers         18,534 (17,146 M2 Min_Area)        0
DRC, judged rules      16,240 (16,211 V1.M2.EN.2)         0
DRC, stock rules       not counted separately             22,146 in 16 rules
LVS                    FAIL, 6 M2 shapes missing          PASS
rtl registers          2,942 of 7,122 not proved          2,596 of 7,135 differ
setup SS / hold FF     +55.5 ps / +6.1 ps                 +44.8 ps / +7.0 ps
port skew              34.4 ps                            28.3 ps
clock-pin slew, TT     86.2 ps on 3 pins                  94.3 ps on 1 pin
IR drop VSS / VDD      3.70% / 3.59%                      3.70% / 3.59%
=====================  =================================  =================================

The tool's own lines:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 475 s
   PASS  routing      7 of 7 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 2099 s
           note: 22146 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  rtl          4 of 6 items passed, 2206 s
           fail registers: 2596 of 7135 registers' next states differ from the RTL: u_filter.queue_data[0], ...
   OPEN  clocks       14 of 16 items passed, 1694 s
           fail slew/func/TT: 94.254 ps (at most 60), u_ring_rst_sync.sync_q[0]$_DFF_P_/CLK; 1 of 6915 pins over
   FAIL  ir           0 of 2 items passed, 1882 s
           fail drop/VSS: 3.698 % (at most 3), 25.9 mV at u_matrix1.u_macro (314.42, 63.936)

The stock-rule markers by rule: V2.M3.AUX.2 12,902, M1.S.2 2,314, LIG.S.4-5
2,127, V6.M7.AUX.2 1,999, V5.M6.AUX.2 1,814, V1.S.4 442, LIG.LISD.S.7 160,
M1.S.6 128, M4.S.5 110, V4.M5.AUX.2 60, V0.S.1 40, GATE.S.1 11,
GATE.ACTIVE.S.4 11, M5.S.5 10, M4.S.3 10, M4.S.4 8.

What it decided
---------------

* The ECO's order was the cause of the router, DRC and LVS failures of run
  full1: with the database written before the extraction, all three pass.
* The array-name hook gives every flip-flop its RTL name, but the register
  comparison still fails: registers that synthesis proves constant or equal
  to another register leave their RTL readers free, so those readers'
  next states differ. Those registers were then taken out of the RTL.
* The drop is unchanged, since the floorplan and grid are run full1's.
