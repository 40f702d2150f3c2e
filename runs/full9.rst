==================================================================
Release run, run full9
==================================================================

Run full9 is ``make signoff THREADS=8`` on a clean clone of commit
e40edb0. Its stages up to detailed routing and fill are run full4's, reused
by the content of their inputs (flow from an empty build on commit 8b2728a,
whose RTL and earlier stage inputs equal e40edb0's); the ECO, the swap
stage, the final stage, the views, sign-off and the own checks ran anew.

The ECO now (commits 9c318c8, b7aff34 and e40edb0):

* splits each clock net whose worst sink reads over 58 ps on its extraction
  with a BUFx12f SLVT at the centroid of the net's sinks over 53 ps;
* sets the placement estimate before it reads its extraction, so that its
  repairs time new nets with their wires;
* repairs data-pin slew to 30% under the limit (224 ps at SS) before it
  routes again.

The verdict is SIGNOFF PASS with 29 checks passing (frozen, antenna,
rebuilt, levels and record not applicable), the project's clock-path slew
check passes at every corner and mode, and every other own check passes:
``make signoff`` passes as a whole. runs/signoff.csv is recorded from this
run.

.. image:: pictures/full9_routed.png

What the ECO did
----------------

Its report::

   before   slow  setup WNS     -1.3 ps  TNS       -1.3 ps  hold WNS      7.1 ps
   before   fast  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS    -12.0 ps
   clock net net6973: 5 sinks over 53 ps, worst 56.3 ps, not split
   clock net net6970: 8 sinks up to 65.8 ps moved to eco_clock_0 at (249.6, 33.4)
   clock net net6976: 2 sinks over 53 ps, worst 53.8 ps, not split
   clock nets split: 1
   new cells 339, resized or moved 1, removed 0, nets touched 669
   wires taken off 56472 nets
   after    slow  setup WNS     10.0 ps  TNS        0.0 ps  hold WNS     21.6 ps
   after    fast  setup WNS    253.8 ps  TNS        0.0 ps  hold WNS      3.2 ps

The slew repair found 26 nets over 224 ps and put 33 buffers in them
(RSZ-0034, RSZ-0038). The swap stage then gave clkbuf_leaf_40_clk_core_regs,
the leaf of the core reset synchronizer (44.9 ps after its mean), the SLVT
cell, as in run full5.

The same commit ran side by side with ``THREADS=4`` (run full9-t4): its ECO
report, sign-off's verdict (SIGNOFF PASS, 29 passed) and figures (placed
cells, setup, hold, port skew, data-pin slew, IR drop) and the clock-path
check's worst pin are the same as run full9's, and its own checks pass.

Figures
-------

=====================  ==============================  ==============================
figure                 run full5                       run full9
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF PASS, 29 passed
make signoff           FAIL (clock-path slew)          PASS
clock network (own)    63.0 / 60.8 / 62.6 ps, FAIL     54.6 / 51.9 / 53.3 ps, PASS
data-pin slew, SS      295.9 ps                        231.5 ps (limit 320)
setup SS / hold FF     +6.8 / +5.5 ps                  +10.0 / +3.2 ps
port skew, SS          55.4 ps                         55.9 ps (limit 58.8)
clock-pin slew, TT     26.2 ps                         26.5 ps (limit 60)
clock skew             85.1 ps                         85.3 ps
IR drop VDD / VSS      2.03% / 2.00%                   2.02% / 2.00% (limit 3%)
router, DRC, LVS       0, 0, PASS                      0, 0 (21,886 stock markers), PASS
placed cells           56,560                          56,602
utilization            53.5%                           53.5%
power                  60.3 mW                         60.3 mW
SLVT share             8.1%                            8.1% of 56,417 cells
=====================  ==============================  ==============================

Setup and hold, ps (TNS 0 at every corner and mode):

=====  ===============  ================  ================
mode   SS               TT                FF
=====  ===============  ================  ================
func   +10.0 / +19.5    +184.7 / +15.5    +252.6 / +3.2
shift  +960.7 / +19.5   +1031.4 / +15.5   +1070.9 / +3.2
=====  ===============  ================  ================

The worst setup path at SS is still u_solver.result_q[9] to
u_solver.coef_cb[15]; the worst hold at FF is u_filter.luma_raddr[3] to the
address pin of the SRAM u_luma1, whose view is typical only.

The tool's lines:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 612 s
   PASS  slack        36 of 36 items passed, 613 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1343 s
   SIGNOFF PASS hermon_ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   slew/func/SS 0 pins over; worst _095049_/B 0.2315 ns (at most 0.32)
   port_skew/func/SS/clk_core 0.05592 ns (at most 0.0588), u_core_rst_sync.sync_q[1]$_DFF_P_/CLK at 0.4254, mean 0.3695; 0 of 202 port registers over
   setup/func/SS 0.01 ns (at least 0), u_solver.result_q[9]$_SDFF_PP1_/QN to u_solver.coef_cb[15]$_SDFFE_PP0P_/D
   hold/func/FF 0.003171 ns (at least 0), u_filter.luma_raddr[3]$_SDFF_PP0_/QN to u_luma1.u_macro/addr_in[3]

Worst path at SS, launch and capture clocks (ns):

.. code-block:: text

   10   31.6637    0.0313    0.0247    0.3613 ^ max_length6990/Y (BUFx16f_ASAP7_75t_SL)
   20   16.4766    0.0218    0.0554    0.4167 ^ clkbuf_leaf_29_clk_s3/Y (BUFx24_ASAP7_75t_L)
                   0.0234    0.0030    0.4197 ^ u_solver.result_q[9]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0227    0.0001    1.4987 ^ u_solver.coef_cb[15]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   20   12.2618    0.0180    0.0441    1.5276 ^ clkbuf_leaf_0_clk_s3/Y (BUFx24_ASAP7_75t_L)
                                       1.5087   data required time
                                       0.0100   slack (MET)

The project's checks:

.. code-block:: text

   check_clock_slew: SS func: 8494 clock pins read, worst 54.6 ps at clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: TT func: 8494 clock pins read, worst 51.9 ps at clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: FF func: 8494 clock pins read, worst 53.3 ps at clkbuf_leaf_55_clk_s3/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: PASS at every corner and mode, see build/clock_slew.txt
   SCAN PASS: 7752 bits checked over 16 chains
   fourstate: PASS
   check_layers: PASS, nothing on V7 M8 V8 M9 V9 Pad in 2 files
   check_vt_share: PASS SLVT 8.1% of 56417 cells (limit 28%)
   check_floorplan: PASS grid straps take 1170 of 5012 M7 tracks (23.3%, limit 25%)
   own-checks: PASS

Static IR drop
--------------

.. image:: pictures/full9_ir_vdd.png

The map is VDD's (scripts/ir_map.py, worst drop in each 1 um tile, red at
3%). The five worst instances of each rail, from sign-off's ir check:

====  ==================================  ===================  =========
rail  instance                            place (um)           drop (mV)
====  ==================================  ===================  =========
VDD   FILLER_171_2164                     (119.04, 48.33)      14.2
VDD   clkbuf_leaf_9_clk_core_regs         (119.02, 48.33)      14.2
VDD   FILLER_170_2191                     (120.74, 48.33)      14.1
VDD   FILLER_170_2201                     (121.07, 48.33)      14.1
VDD   FILLER_170_2203                     (121.15, 48.33)      14.1
VSS   u_matrix0.u_macro                   (269.46, 63.94)      14.0
VSS   u_matrix1.u_macro                   (292.82, 63.94)      13.6
VSS   u_chroma0.u_macro                   (152.40, 56.78)      13.6
VSS   chroma_capture_q[1][54]             (167.81, 51.30)      13.5
VSS   FILLER_181_3070                     (168.21, 51.30)      13.5
====  ==================================  ===================  =========

Release check
-------------

After ``make signoff``, ``signoff run signoff/hermon_ccp.toml --release -j 6
--out build/signoff/release`` ran in the same clone on the same database. It
runs every check again and also compares the figures with runs/signoff.csv,
which the first run recorded:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_block_cycles=745 bench_solver_cycles=304 synth_cells=56249 die_area_um2=25722 core_area_um2=24008 cell_area_um2=8063.2 wire_length_um=3.1315e+05 power_mw=60.308 period_ns=1.176 setup_slack_ns=0.01 hold_slack_ns=0.003171 timed_endpoints=28774 exceptions=14 excepted_endpoints=312 max_delays_ns=1.176
   SIGNOFF PASS hermon_ccp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The views of this run were built by ``make views`` inside ``make signoff``
and pass their comparison with the block (compare_views PASS at SS, TT, FF
and the abstract).

What it decided
---------------

* The block signs off and passes every project check on the reduced stack:
  release 1.0 is this run's database, at commit e40edb0.
* The ECO's slew margin holds the data pins 88 ps under the limit after the
  re-route; the clock split keeps setup at SS where it was (+10.0 ps).
