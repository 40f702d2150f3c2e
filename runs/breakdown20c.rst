====================================================
Release 2.0's clock, hold and power breakdown (full20c)
====================================================

This record takes run full20c (release 2.0, runs/full20c.rst) apart before
any change for release 2.1. Everything here was read from that run's
databases and reports; nothing was built again. It is the reason for each
change of release 2.1's tree, hold and power work.

Commands, from the repository with run full20c's build folder as ``G``:

* tree stages and the tree's figures, each corner in a session of its own:
  ``TREE_CORNER=SS TREE_ODB=$G/flow/results/asap7/hermon_ccp/base/6_final.odb
  TREE_SPEF=$G/signoff/hermon_ccp/parasitics/SS.spef TREE_OUT=build/tree20``
  ``make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk ... run
  RUN_SCRIPT=scripts/tree_stages.tcl``, and the same with ``TREE_CORNER=FF``
  (sign-off's extraction; its three corners' files are one extraction);
* hold buffers: ``HOLD_RUN=$G HOLD_STAGE=final HOLD_OUT=build/h_hold openroad
  -threads 4 -exit scripts/hold_classes.tcl``, then ``HOLD_STAGE=tree``, then
  ``python3 scripts/hold_classes.py --run $G --out build/h_hold``;
* power: ``python3 scripts/power_classes.py --instances
  $G/signoff/hermon_ccp/power/instances.tsv --clock-cells
  build/tree20/tree_cells_SS.tsv`` (sign-off's own power of each instance on
  the workload at TT).

The arrivals in the stage table are late rising arrivals with the 5% late
derate, at SS and FF on sign-off's extraction; the "latency" figures are
sign-off's own measure (the mean of early and late), which the port skew and
the models use. The tree_stages script's figures on this database equal
sign-off's: latency mean 571.2 ps at SS and 347.5 ps at FF, port registers
within +19.0 and +14.0 ps, setup +28.6 ps at SS, hold +2.5 ps at FF (sign-off
+2.7 ps).

The tree by stage
-----------------

Stages: pin (the clock port to the trunk's first buffer, through the port's
BUFx12f), trunk (the trunk's six BUFx24 to the tap net), tap (the tap net's
wire), balance (the BUFx2 chains ahead of a group's cell), group (the group's
cell: a BUFx4f for free-running registers, a gate clone, or a macro's
BUFx24), tree (the tree builder's levels below the group's cell, with the
45 um wire cut's buffers and the ECO's two splits), last (the last net).

At SS (ps):

==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======
clock pin                                           arrival  pin   trunk  tap  balance  group  tree   last  levels
==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======
earliest register (u_solver.coef_cr[106])             572.6  30.1  191.7  5.7      0.0   37.9  306.6   0.6      12
mean of 7,023 registers                               613.4  30.1  191.0  6.8     72.7   34.6  276.1   2.1   10.23
latest register (u_filter.s3_row1[0][3])              704.5  30.1  192.0  8.5     47.7   40.9  383.3   1.9      14
macros (u_luma0 to 3, u_chroma0 and 1, u_matrix0     601.8 to 30.1  186.6  5.4    159.3   32.7  157.1   3.4   7 to 8
and 1; ten clock pins)                                622.9        to     to     to       to     to    to
                                                                   192.3  10.1   181.3   38.4  196.9   8.1
==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======

At FF (ps):

==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======
clock pin                                           arrival  pin   trunk  tap  balance  group  tree   last  levels
==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======
earliest register (u_solver.coef_cr[106])             351.3  16.5  118.3  5.8      0.0   18.8  191.2   0.7      12
mean of 7,023 registers                               371.6  16.5  118.2  7.0     40.5   17.2  170.0   2.3   10.23
latest register (u_filter.s3_row1[0][3])              429.9  16.5  119.6  8.7     26.5   19.9  236.8   1.9      14
macros (ten clock pins)                             360.0 to  16.5  111.8  5.5     89.1   18.5   97.0   3.3   7 to 8
                                                      370.8        to     to     to       to     to    to
                                                                   119.0  10.2    100.9   20.9  112.6   7.6
==================================================  =======  ====  =====  ===  =======  =====  =====  ====  ======

What it says:

* The group trees are the largest part: 276.1 ps at SS over ten levels on
  average, for groups of 17 to 386 registers that need two or three levels
  by fan-out. The tree builder's own levels, the 45 um wire cut's buffers and
  the splits all sit there, and one group (u_cg_s4.u_icg_2_2) spreads from
  598.5 to 704.5 ps within itself.
* The balancing chains add 72.7 ps at SS on average (up to 181.3 ps ahead of
  the macros), so that every group waits for the latest.
* The trunk takes 191 ps at SS after the port's 30 ps: six BUFx24 stages,
  the first of them beside the port's own buffer at the pin.
* The 19 clock gates' clock pins arrive at 414.7 to 480.9 ps at SS, 130 to
  200 ps ahead of their registers.
* The macros and gate clones sit at the registers' depth only through the
  balancing chains: without them the macros' buffers would clock them about
  200 ps ahead of their registers (review row R21).
* The FF to SS ratio of the register mean is 0.606.

Hold buffers
------------

Run full20c holds 2,112 hold buffers, not 1,913: the tree stage's repair
inserted 1,763 (all named hold<N>, in 4_cts.odb) and the timing ECO's 349 (also
hold<N>, new in 5_4_eco.odb); the ECO's log line "Inserted 150 hold buffers"
counts only those after its repair's table restarted at iteration 260 with
197 in. The ECO's own endpoint loop and the swap stage's mend found nothing
to do (no eco_hold_ or mend_hold_ cells).

Each buffer takes the class of the worst endpoint that it feeds, and each
endpoint the class of its worst hold path at FF; slack on sign-off's
extraction, ps. "w/o" is an estimate: the slack less the delay of the hold
buffers on that corner's worst path, every other delay kept.

=======================  =======  ====  ===  =========  ======  =========  ======  ==========  =============
class                    buffers  tree  ECO  endpoints  FF min  FF median  SS min  FF w/o min  FF w/o median
=======================  =======  ====  ===  =========  ======  =========  ======  ==========  =============
scan shift into SI           901   746  155        724     2.6       20.4    10.8       -59.8            2.1
input ports                  458   456    2         93    11.0       37.3    32.5       -61.4          -57.8
inside a group                 9     9    0        195    23.6       42.7    66.6        -3.6           42.7
across groups                740   548  192        619     9.3       23.6    30.8       -73.7          -12.8
gated and free-running         0     0    0         17    25.2       38.7    57.8        25.2           38.7
scan enable (untimed in        4     4    0          0       -          -       -           -              -
func)
all                         2112  1763  349       1648     2.6       23.2    10.8
=======================  =======  ====  ===  =========  ======  =========  ======  ==========  =============

By the estimate, 572 of the 2,112 lie on no worst path that would fail hold
without its buffers (the estimate errs both ways).

Where they come from:

* Across groups, 447 of the 619 endpoints are the macros' data inputs,
  launched by registers at the macros' own depth (skew +0.2 ps at FF): the
  macros' only view asks 50 ps of hold at every input, so each of those
  paths needs about 50 ps of buffers whatever the tree does, unless the
  macros are clocked ahead of the registers that drive them.
* Input ports, 458 buffers on 93 endpoints (5.5 on each path): a port's
  delay counts from the reference register nearest the mean, which launches
  early at FF (323 ps) while the port registers capture late (381 ps); with
  8 ps of uncertainty the paths need about 60 ps each. The need grows with
  the insertion and the spread of the registers about the mean, and these
  paths end about 30 ps over the margin at FF.
* Scan shift, 901 buffers on 724 chain hops: 71% of the hops with hold
  buffers cross from one group to another, and those need more (median w/o
  +0.8 ps against +7.2 ps within a group, gated groups); the chains follow the
  gates but not the region clones of release 2.0's trunk.
* Inside a group, 9 buffers in all: within a group the tree builder's skew is
  small.

The clock arrivals of the tree stage (placement estimates with clock wires on
M5) against the routed ones (sign-off's measure, all 7,033 clk_core register
and macro clock pins): routed is earlier by 28.2 ps at SS on average (9.7 to
51.4 ps) and 16.1 ps at FF (5.3 to 31.9 ps), 26.4 ps of it already at the
groups' inputs, in the trunk. The taps, balanced to each other on the
estimate, differ by up to 20 ps at SS once routed, which moves hold across
groups by +7.7 ps on average at SS (up to +31.2 ps) and between gated and
free-running groups by +14.1 ps; inside a group it moves +0.3 ps. The two
nets that the ECO split move their groups further (u_cg_s3.u_icg to
-51.4 ps, clk_free_3_0 to -9.7 ps).

Power by cell class
-------------------

Sign-off's power on the workload at TT, by instance (mW). The clock network's
cells are those on the walk from the clock ports through buffers, inverters
and gates (scripts/tree_stages.tcl), each with its output net's switching.

=====================  ======  ========  =========  =======  ======
class                  cells   internal  switching  leakage  total
=====================  ======  ========  =========  =======  ======
clock tree cells          782     3.706      2.357    0.006   6.069
balancing buffers         187     0.186      0.081    0.000   0.267
clock gates                19     0.015      0.013    0.000   0.029
hold buffers            2,112     0.106      0.084    0.000   0.190
registers               7,086     5.796      0.767    0.019   6.582
spares                    554     0.117      0.000    0.001   0.117
the rest              129,925     2.703      2.669    0.076   5.448
logic (all but                                                18.703
macros)
macros (instances)          8    25.582      0.015    1.031  26.629
=====================  ======  ========  =========  =======  ======

The macros' 47.6 mW in power_mw are their instances' 26.6 mW and the
specification's estimates; the logic's share is 18.7 mW of 66.3 mW.

What it says about the power goal (review row R24):

* The clock network (clock tree cells, balancing buffers and gates) takes
  6.37 mW, a third of the logic's power; the registers' own 6.58 mW is
  mostly their clock pins' internal power, which the tree does not change.
* Hold buffers take 0.19 mW: 2,112 of them cost little power. Their cost is
  in area and routing, not in the power goal.
* The goal's 17.9 mW (release 1.1's 15.4 mW scaled by 950/850 and by the
  chain flip-flops, 7,180/6,904) asks 0.8 mW off. The balancing chains
  (0.27 mW) and about a third of the clock tree cells' 6.07 mW, with fewer
  levels and no wire-cut buffers, are where it can come from; downsizing data
  paths has only +28.6 ps of setup at SS to work with.

Figures for the comparison
--------------------------

Release 2.0's figures that release 2.1 is judged against, from run full20c:
models' clk_core insertion against release 1.1's +219.0 / +153.6 / +117.6 ps
at SS / TT / FF (scripts/compare_releases.py on the views; the largest change
of the "mean" rows); register latency mean 571.2 ps at SS and 347.5 ps at FF;
earliest and latest register 572.6 and 704.5 ps late arrival at SS; port
registers within +19.0 ps at SS and +14.0 ps at FF; clock-network slew 55.2 ps
at SS in the own check (40.0 ps at the register pins); hold buffers 2,112;
clock tree cells 782 and 187 balancing buffers.
