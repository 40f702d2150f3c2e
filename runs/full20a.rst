===============================================
Release 2.0's first full run at 1.052 ns (full20a)
===============================================

Run full20a is ``make signoff THREADS=8`` on a clone of commit 1a9f9c0 from
an empty build folder: release 2.0's RTL (the trial's groups T1 to T9
changed), the trunk tree, and the flow of release 1.1 for the rest, without
spare cells. Synthesis, floorplan, placement and the tree ran at 4 threads
(``make cts NUM_CORES=4``), routing and the ECO at 8. The views' sessions
took scripts/views_corner.tcl of commit 3dfa708, which reads the parasitics
again after the constraints.

Flow figures
------------

===============================================  ==============================
quantity                                         run full20a
===============================================  ==============================
clk_core flip-flops (synthesis), chains          6,936; 15 chains of at most
                                                 462 on clk_core, 159 on
                                                 clk_ring
placed timing at SS, ideal clocks                +59.6 ps, no failing endpoint
after the tree, before repair (flow SDC)         66 setup endpoints, 1,496 hold
after the tree and repair, SS (trial timing)     +11.7 ps, no failing endpoint
hold buffers after the tree                      2,380
balancing buffers                                302; group means 454.2 to
                                                 709.2 ps before, 700.6 to
                                                 719.2 ps after
clk_core register arrivals, SS, placement        665.4 to 734.8 ps, mean 705.0
routed, before the timing ECO (ECO's extraction) setup -3.4 ps (TNS -4.5) at
                                                 SS; hold -14.8 ps at SS,
                                                 -16.3 ps at FF
after the timing ECO                             setup -7.7 ps (TNS -12.8) at
                                                 SS; hold +17.3 ps at SS,
                                                 -1.0 ps at FF
clock nets split by the ECO                      2 (clk_s3_6_2, one sink at
                                                 66.9 ps; net7322, one sink
                                                 at 61.4 ps)
===============================================  ==============================

The swap stage then stopped on its own check, ``swap: hold fails at fast
after the swap``: it changed nothing (the latest port register,
u_unpack.data_q[9], was 37.9 ps after the mean of the 104 port registers,
inside its 40 ps target) and found the ECO's -1.0 ps of hold at FF. The run
was continued by hand from the ECO's database (5_4_eco.odb taken as
5_route.odb and the swap stage's stamp written) so that the views and
sign-off could judge the layout; that continuation is not a flow result.

Sign-off
--------

``signoff run`` on the finished database: SIGNOFF FAIL, 26 checks passed,
three failed (crossings, slack, clocks). From its report:

::

  FAIL  slack     setup/func/SS: -0.007714 ns (at least 0), u_filter.s2_set[10]$_SDFFE_PP0P_/QN
                  to u_filter.s3_row1[1][7]$_DFFE_PP_/D; 2 of 14733 endpoints miss, by 0.01277 ns in all
                  hold/func/FF: -0.000957 ns (at least 0), u_sched.luma_own_s1[3]$_SDFFE_PP0P_/QN to
                  u_luma3.u_macro/we_in; 1 of 14731 endpoints miss
  FAIL  clocks    port_skew/func/SS/clk_core: 0.058037 ns (at most 0.0526),
                  u_unpack.sample_ready_q$_SDFF_PP0_/CLK at 0.5823, mean 0.6403; 3 of 133 port registers over
  FAIL  crossings synchroniser/rst_core_n: rst_core_n to u_core_rst_sync.first_q: stage 1 of 2
                  (u_core_rst_sync.first_q) must feed one flip-flop of its own clock and nothing else, and
                  feeds u_core_rst_sync.rst[0], u_core_rst_sync.rst[1], u_core_rst_sync.rst[2] and 1 more
  PASS  goals     period_ns 1.052 (at most 1.0526), bench_block_cycles 745, bench_solver_cycles 358

Figures beside release 1.1's (run full11a):

================================  =========================  ===========================
figure                            release 1.1 (full11a)      release 2.0 (full20a)
================================  =========================  ===========================
period                            1.176 ns                   1.052 ns
setup SS / TT / FF, func          +10.7 / +185.0 / +252.8    -7.7 / +163.4 / +213.4 ps
setup SS, shift                   +961.3 ps                  +772.2 ps
hold SS / TT / FF                 +19.4 / +15.4 / +3.1       +6.1 / +2.4 / -1.0 ps
port skew SS / TT / FF            55.7 ps (worst)            58.0 / 41.5 / 31.2 ps
clk_core insertion mean SS / FF   370.1 / 232.8 ps           640.3 / 386.6 ps
clock skew (sign-off)             85.3 ps (full9)            128.6 ps
clock-pin slew (TT)               26.5 ps                    46.4 ps
data-pin slew (SS)                242.8 ps                   254.7 ps
IR drop VDD / VSS                 2.02% / 2.00%              2.16% / 2.24%
router markers, DRC, LVS          0, 0 (21,881 stock), PASS  0, 0 (22,390 stock), PASS
placed cells, utilization         56,603, 53.5%              56,979, 53.9%
registers (netlist)               6,908                      7,089
power (TT, workload)              60.3 mW                    66.0 mW (47.6 in the macros)
M7 wire length                    255.4 um                   357.6 um
chains on clk_core                at most 450                at most 462 (6,936 in 15)
block / solver cycles             745 / 304                  745 / 358
================================  =========================  ===========================

The views (``make views``) pass their comparison with the block
(compare_views PASS) and the top-level session ran at FF and SS. The LEF and
the pin table differ from release 1.1's: the flow's pin placer put 76 of the
166 pins elsewhere along their edges (55 west, 21 south), and the order on
both edges changed. scripts/compare_releases.py on the views of runs full11
and full20a gives the clock insertion of the models 294.6 ps later at SS
(206.8 at TT, 158.5 at FF) and pred_ready's input setup up to 445.3 ps
shorter.

The checks that make signoff runs after sign-off:

* clock-network slew (scripts/check_clock_slew.sh): FAIL at SS, 74.3 ps at
  eco_clock_09733/A, the input of a buffer that the timing ECO's clock split
  placed, 2 pins over 60 ps; 50.6 ps at TT and 51.8 ps at FF.
* scan shift through the 16 chains of the routed netlist: PASS (longest 462).
* four-state reset run on the routed netlist: FAIL, ``FOURSTATE FAIL: 2710
  cycles with an unknown control output``, pred_valid unknown and no
  prediction out of 256. The same run on the RTL passes, so a register
  without a reset that feeds the rebuilt output FIFO's valid (T8) is the
  first suspect; the RTL's X-optimism hides it.
* layer check PASS; SLVT 7.7% of 56,794 cells; M7 straps 23.3% of the tracks;
  floorplan check PASS; the flow's own figures give clk_core's sinks 625.4 to
  735.1 ps at SS on the cut platform's extraction.

Not run: the IR what-if with the macro estimates scaled by 950/850.

Pictures: runs/pictures/full20a_routed.png (the routed layout) and
runs/pictures/full20a_clock_tree.png (clk_core's tree after the tree stage,
from the flow's report).

What follows
------------

Setup at SS misses by 7.7 ps and hold at FF by 1.0 ps after the ECO, so the
next step is a second scripted ECO round on the routed database for these
endpoints, and the tree's insertion (every register behind the latest group)
is the first thing to shorten: the largest group, u_cg_s1.u_icg with 392
registers, sat 485 ps after the port before its own tree, and the other
groups were delayed to meet it.
