=====================================================
Hand-off views under the sign-off derates, run full10
=====================================================

Run full10 is ``make signoff THREADS=8`` on a clean clone of commit
311cbbf, with a build folder that held run full9's. Every stage up to the
final stage was reused by the content of its inputs, so the routed database
is release 1.0's. The views, sign-off and the own checks ran anew. It is the
run of release 1.0.1.

Cause
-----

Release 1.0's timing models were written by write_timing_model with the
derates in force, but the installed command leaves them out, and it writes
one clock-to-output arc for each output, the latest change, which a timer
also uses for hold. compare_views held the models to the block without the
derates only and printed the derated differences as not judged. Its abstract
covered only the extent of the block's shapes, 0 to 318.6 um, and the
obstruction also covered the pins.

Fix
---

* The views session keeps write_timing_model's table under work/ and
  measures the block's own port timing under the sign-off derates, the inputs
  also at transitions of 20, 50, 100 and 200 ps, and the outputs' transition
  at the pin (commits 378cb54, 17fa175).
* scripts/derate_model.py writes a late and an early library for each
  corner: setup as a table over the input transition, hold as the ideal
  edge's requirement (the largest), the latest or the earliest
  clock-to-output and the pin's transition at the constraints' load with the
  driver's table around it, and the clock insertion at the earliest and the
  latest register.
* compare_views holds both libraries to the derated block: no item
  optimistic by more than 1 ps, pessimism reported.
* scripts/abstract_lef.py writes the obstruction of M1 to M7 over the whole
  outline but a clearing around each pin, and compare_views holds the
  abstract to the outline and to each pin's edge and layer.
* scripts/top_session.tcl times a small top at FF and SS twice in OpenSTA,
  on the models and on the block's netlist and parasitics, prints the worst
  hold path and reports the differences.

Views
-----

compare_views PASS at SS, TT and FF and on the abstract. The summary lines
of compare.txt at SS::

   model  figure                   items  most optimistic  most pessimistic  at
   late   input setup                940         +0.00 ps          +0.00 ps  desc_data[0] fall; desc_data[0] fall
   late   input hold                 920         +0.00 ps         +44.96 ps  desc_data[0] fall; sample_data[35] fall at 200 ps
   late   clock-to-output, late       80         -0.00 ps          +0.00 ps  ring_out fall; scan_out[5] rise
   late   output transition           80         +0.00 ps          +0.00 ps  pred_data[12] rise; scan_out[10] rise
   late   clock insertion, min         4         +0.00 ps          +0.00 ps  clk_core fall; clk_core fall
   late   clock insertion, max         4         +0.00 ps          +0.00 ps  clk_core fall; clk_core fall
   early  input setup                940         +0.00 ps          +0.00 ps  desc_data[0] fall; desc_data[0] fall
   early  input hold                 920         +0.00 ps         +44.96 ps  desc_data[0] fall; sample_data[35] fall at 200 ps
   early  clock-to-output, early      80         +0.00 ps          -0.00 ps  ring_out rise; scan_out[3] rise
   early  output transition           80         +0.00 ps          +0.00 ps  scan_out[0] rise; scan_out[2] rise
   early  clock insertion, min         4         +0.00 ps          +0.00 ps  clk_core fall; clk_core fall
   early  clock insertion, max         4         +0.00 ps          +0.00 ps  clk_core fall; clk_core fall

The columns give the model less the block. Before and after, worst item
against the block under the sign-off derates (ps; release 1.0 from run
full9's compare.txt, and its output transition from the comparison of its SS
model under Failures on bad input):

==============================  ==============================  ==================
figure                          release 1.0, SS / TT / FF       run full10, each
==============================  ==============================  ==================
setup at the inputs             -41.8 / -30.1 / -23.6           0.00
hold at the inputs              -29.3 / -21.4 / -17.9           0.00
latest clock-to-output          -34.5 / -26.9 / -22.5           0.00
earliest clock-to-output        +267.5 / +208.0 / +177.3        0.00
output transition, SS           -100.0 (scan_out[14])           0.00
insertion, earliest register    +17.0 / +12.5 / +10.2           0.00
insertion, latest register      -23.7 / -17.7 / -14.5           0.00
abstract, outline uncovered     173.2 um2 on each of M1 to M7   none
==============================  ==============================  ==================

The abstract (hermon_ccp.lef)::

   obstruction of LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 spans 0 to 320.76 um by 0 to 80.19 um against SIZE 320.76 x 80.19 um
     layer    rectangles   obstructed  cleared um2  pin clearings
     M4               77      99.998%        0.583             75
     M5               91      99.997%        0.684             88
     M7              118      77.823%     5704.396            351
   pins: 165 in the abstract, 165 in the database, on M4 M5 M7; all shapes equal
   pin edges: 514 of 514 shapes on the edge and layer that the database names

M1, M2, M3 and M6 are one rectangle each over the whole outline.

Top-level session
-----------------

Model slack less flat slack, worst port of each class::

   top SS: not judged, input hold: 0 of 92 ports optimistic by more than 1.0 ps, worst desc_data[5] (model -179.35 ps, flat -174.70 ps, -4.65 ps)
   top SS: not judged, input setup: 0 of 94 ports optimistic by more than 1.0 ps, worst sample_data[45] (model 1189.27 ps, flat 1188.97 ps, +0.30 ps)
   top SS: not judged, output hold: 15 of 40 ports optimistic by more than 1.0 ps, worst scan_out[14] (model 537.02 ps, flat 529.77 ps, +7.25 ps)
   top SS: not judged, output setup: 0 of 40 ports optimistic by more than 1.0 ps, worst scan_out[3] (model 572.26 ps, flat 572.76 ps, -0.50 ps)
   top FF: not judged, input hold: 3 of 92 ports optimistic by more than 1.0 ps, worst desc_data[5] (model -138.75 ps, flat -143.64 ps, +4.89 ps)
   top FF: not judged, input setup: 0 of 94 ports optimistic by more than 1.0 ps, worst desc_valid (model 1197.53 ps, flat 1197.47 ps, +0.06 ps)
   top FF: not judged, output hold: 14 of 40 ports optimistic by more than 1.0 ps, worst scan_out[6] (model 298.85 ps, flat 289.27 ps, +9.58 ps)
   top FF: not judged, output setup: 0 of 40 ports optimistic by more than 1.0 ps, worst scan_out[0] (model 824.31 ps, flat 824.46 ps, -0.15 ps)

The worst hold path through the block's ports at FF, on the models
(top_FF.txt; the flat run gives this port -167.46 ps)::

   Startpoint: launch_sample_data_16 (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_block (rising edge-triggered flip-flop clocked by clk_core)
       Cap    Slew   Delay    Time   Description
                      0.00    0.00   clock clk_core (rise edge)
              0.00    0.00    0.00 ^ launch_sample_data_16/CLK (DFFHQNx1_ASAP7_75t_R)
      1.29   16.41   31.85   31.85 v launch_sample_data_16/QN (DFFHQNx1_ASAP7_75t_R)
             16.41    0.00   31.85 v u_block/sample_data[16] (hermon_ccp)
                             31.85   data arrival time
              0.00    0.00    0.00 ^ u_block/clk_core (hermon_ccp)
                      8.00    8.00   clock uncertainty
                    195.37  203.37   library hold time
                            -171.52   slack (VIOLATED)

The input hold slacks are negative because the top's registers are clocked
straight from the clock port, about 200 to 250 ps before the block's
registers; a top must balance its tree to the block's insertion.
The flat run reads the block's SPEF under the instance. OpenSTA's read drops
the port nets' wire and the coupling capacitors on the port nodes, so the
session writes the top's nets as near-zero resistors and grounds those
capacitors in a copy, and then checks that each of the 137 port nets carries
the total of the block's SPEF (within 0.0001 fF).

What was tried first, in sessions on run full9's database before this run:

* Setup and hold as single values at an ideal edge left input setup
  optimistic in the top by up to 32.3 ps at SS (scan_in[11], driven by a
  DFFHQNx1 through 10.4 fF with a 172 ps edge). The setup table by transition
  brought it to +0.3 ps.
* Hold as a table by transition made input hold optimistic by up to 14.3 ps
  at SS, since the top reads a slower edge at the lumped pin than the block
  sees. Hold keeps the ideal edge's requirement, -4.65 ps at SS and +4.89 ps
  at FF.
* Output tables from arrivals measured at the pin over loads of 0 to 100 fF
  gave output hold optimism of 15.6 ps at SS, because the block's own timing
  gives the same arrival at scan_out[6] for any load from 0 to 20 fF. The
  driver's table, moved to the block's figure at 5 fF, gives 7.25 ps.

Failures on bad input
---------------------

compare_views on release 1.0's SS model (a copy of run full9's
hermon_ccp_SS.lib) given as both the late and the early model, and release
1.0's abstract, against this database's measurement: exit 1, 3,354 items.
Its first line and the summary of the two models::

   FAIL: late model, input setup of desc_data[0] fall: model -213.7 ps, block -193.4 ps, optimistic by 20.2 ps
   late   input setup                940        -88.96 ps         -11.37 ps  pred_ready rise at 200 ps; scan_in[15] rise
   late   input hold                 920        -29.35 ps         +21.76 ps  sample_data[36] fall; scan_in[5] fall at 200 ps
   late   clock-to-output, late       80        -34.54 ps         -10.85 ps  scan_out[12] fall; scan_out[0] rise
   late   output transition           80       -100.02 ps          +0.02 ps  scan_out[14] fall; ring_out fall
   early  clock-to-output, early      80       +267.54 ps         +36.31 ps  pred_valid fall; scan_out[15] fall
   FAIL: M1: 173.210 um2 of the outline is neither obstructed nor within a pin clearing, within 318.6 to 320.76 um by 0 to 80.19 um
   FAIL: M4: the obstruction overlaps 75 pin shape(s), first clk_core at 0 77.664 0.084 77.688
   compare_views: FAIL, 3354 items

The abstract check also failed on a pin moved 1 um off the north edge, on
M3's obstruction removed, on one M4 rectangle removed (0.174 um2 found), and
on a pin relabelled to M3 with an off-grid coordinate, a polygon and an M8
layer. The top-level session failed on both models with the hold arcs of
desc_data[0] removed::

   top FF: FAIL desc_data[0] hold: model slack none, flat slack -154.003

and, in earlier sessions, on an early model with one arc removed (the models
list different arcs) and on the SPEF read without its port-net repair
(``port net scan_in[15] carries -20.343 fF``). derate_model failed on a port
table with one hold figure removed::

   derate_model FF: FAIL, late: the inputs are measured over 2 different sets of transitions

Sign-off
--------

The verdict is SIGNOFF PASS with 29 checks passing (frozen, antenna,
rebuilt, levels and record not applicable), as in run full9. Every figure of
report.json is run full9's but the RTL simulation's run time (4.4 against
4.1 s), and runs/signoff.csv, which the run records, is unchanged. The pin
table (pins.rst, pins.csv) and the block-edge figures of compare.txt are run
full9's too.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 491 s
   PASS  slack        36 of 36 items passed, 496 s
   PASS  clocks       16 of 16 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1477 s
   SIGNOFF PASS hermon_ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   slew/func/SS 0 pins over; worst _095049_/B 0.2315 ns (at most 0.32)
   port_skew/func/SS/clk_core 0.05592 ns (at most 0.0588), u_core_rst_sync.sync_q[1]$_DFF_P_/CLK at 0.4254, mean 0.3695; 0 of 202 port registers over
   setup/func/SS 0.01 ns (at least 0), u_solver.result_q[9]$_SDFF_PP1_/QN to u_solver.coef_cb[15]$_SDFFE_PP0P_/D
   hold/func/FF 0.003171 ns (at least 0), u_filter.luma_raddr[3]$_SDFF_PP0_/QN to u_luma1.u_macro/addr_in[3]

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

``make signoff`` took 53.6 minutes, of which the views took 12.3.

The layout picture and the IR map are run full9's (runs/full9.rst), since
the layout did not change.

After ``make signoff``, ``signoff run signoff/hermon_ccp.toml --release -j 6
--out build/signoff/release`` ran in the same clone on the same database and
compared the figures with runs/signoff.csv:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hermon_ccp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

What it decided
---------------

* Release 1.0.1 is this run: release 1.0's layout with late and early
  models under the sign-off derates and an abstract over the whole outline.
* The models are exact against sign-off's view of the block at its pins. In a
  top they are still optimistic in hold at some outputs on long wires (up to
  9.6 ps at FF) and at three inputs at FF (up to 4.9 ps), which the
  integration notes give as a margin to allow.
