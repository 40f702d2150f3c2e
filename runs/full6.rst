==================================================================
Clock-net split in the ECO on run full4's layout, run full6
==================================================================

Run full6 is run full4's layout (stages up to detailed routing and fill
reused by the content of their inputs) with a first form of the ECO's clock
split: each clock net whose worst sink read over 55 ps on the ECO's
extraction got a BUFx12f SLVT at the centroid of its sinks over 50 ps. The
swap stage, the final stage, the views and ``make signoff THREADS=4``
followed. That form of the split is not on main; the split on main (commit
9c318c8) is the same step with the thresholds that this run gave cause for.

The verdict is SIGNOFF FAIL with 28 checks passing: setup at SS misses by
12.1 ps. The project's clock-path slew check passes at every corner and
mode.

What the split did
------------------

The ECO's report::

   before   slow  setup WNS     -1.3 ps  TNS       -1.3 ps  hold WNS      7.1 ps
   before   fast  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS    -12.0 ps
   clock net net6973: 7 sinks up to 56.3 ps moved to eco_clock_0 at (284.2, 34.3)
   clock net net6970: 8 sinks up to 65.8 ps moved to eco_clock_1 at (249.6, 33.4)
   clock nets split: 2
   new cells 280, resized or moved 0, removed 0, nets touched 547
   after    slow  setup WNS    -12.1 ps  TNS      -55.8 ps  hold WNS     20.5 ps
   after    fast  setup WNS    254.6 ps  TNS        0.0 ps  hold WNS      0.6 ps

Net net6970 (driven by wire6987) is the net whose leaves failed the check
in runs full4 and full5. Net net6973 (driven by max_length6990) was under
the limit: its worst sink read 54.1 ps in sign-off's parasitics in run
full5. Its split put a buffer ahead of clkbuf_leaf_29_clk_s3, which clocks
u_solver.result_q[9], the start of the slowest setup paths (+6.8 ps in run
full5). Sign-off's worst path:

.. code-block:: text

   fail setup/func/SS: -0.012124 ns (at least 0), u_solver.result_q[9]$_SDFF_PP1_/QN to u_solver.coef_cb[14]$_SDFFE_PP0P_/D; 8 of 14359 endpoints miss, by 0.05583 ns in all

   run full5:  max_length6990/Y 0.3619  clkbuf_leaf_29_clk_s3/Y 0.4173  u_solver.result_q[9]/CLK 0.4179
   run full6:  max_length6990/Y 0.3610  eco_clock_08959/Y 0.3909  clkbuf_leaf_29_clk_s3/Y 0.4252  u_solver.result_q[9]/CLK 0.4279

Hold at FF came to +0.6 ps on a scan path captured behind the other split
buffer (u_solver.registers_q[12][10] to u_solver.registers_q[12][11]), where
the ECO repairs to a 10 ps margin. The ECO's log shows why: it timed new nets
by the wire-load model (EST-0027: no estimated parasitics), which has no
wire on this kit. A session on run full4's database read the split leaves
3 ps earlier with that model and 22 ps later with the placement estimate
(clkbuf_leaf_41_clk_s3/Y at the slow corner: 424.4 ps before the split,
421.4 ps after it without an estimate, 446.5 ps with one).

Before and after
----------------

=====================  ==============================  ==============================
figure                 run full5                       run full6
=====================  ==============================  ==============================
verdict                SIGNOFF PASS, 29 passed         SIGNOFF FAIL, 28 passed (slack)
setup SS / hold FF     +6.8 / +5.5 ps                  -12.1 / +0.6 ps
clock network (own)    63.0 ps at SS, FAIL             53.6 ps at SS, PASS
worst clock pin        clkbuf_leaf_50_clk_s3/A         clkbuf_leaf_65_clk_s3/A
port skew, SS          55.4 ps                         54.8 ps
clock-pin slew, TT     26.2 ps                         25.7 ps
IR drop VDD / VSS      2.03% / 2.00%                   2.03% / 2.00%
router, DRC, LVS       0, 0, PASS                      0, 0, PASS
=====================  ==============================  ==============================

The clock-path slew check:

.. code-block:: text

   check_clock_slew: SS func: 8496 clock pins read, worst 53.6 ps at clkbuf_leaf_65_clk_s3/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: TT func: 8496 clock pins read, worst 51.1 ps at clkbuf_leaf_65_clk_s3/A (buffer input), 0 over the 60.0 ps limit
   check_clock_slew: FF func: 8496 clock pins read, worst 52.7 ps at clkbuf_leaf_65_clk_s3/A (buffer input), 0 over the 60.0 ps limit

What it decided
---------------

* A buffer at the centroid of the slow sinks mends the clock-path slew: the
  check passes with 6.4 ps to spare.
* A net under the limit must not be split: the split threshold is now 58 ps
  on the ECO's extraction (65.8 ps on net6970, 56.3 ps on net6973).
* The ECO must estimate the wires of the nets that it makes; it now sets
  the placement estimate before reading its extraction (commit b7aff34).
