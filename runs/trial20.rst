==============================
Trial at the 950 MHz grade
==============================

Release 1.1's RTL was synthesized and placed with clk_core at 1.052 ns
(commit 7d3d72a: the functional and shift constraints, synthesis's ABC period
and design.json at the grade's period; floorplan, placement and tree scripts
of release 1.1), and the clock tree of release 1.1 was built on the result.
Each database was timed at SS in func mode with scan flip-flops, clock gates,
5% OCV, 35 ps of setup uncertainty and the port budgets of the specification
by ``scripts/trial_timing.tcl``, and ``scripts/trial_table.py`` grouped the
failing endpoints by unit (the endpoint's top-level instance) and by cause.
The cause is the first that fits: a port at either end (port budget), a macro
pin on the path (macro access), an adverse clock skew after CRPR larger than
the miss (clock skew), wires and repeaters taking 40% or more of the data
delay (wire), and otherwise logic depth.

Four databases were timed:

=====  ============================================  =================  ========  =========  ========
label  database                                      wires, clocks      WNS (ps)  TNS (ps)   failing
=====  ============================================  =================  ========  =========  ========
A      trial, placed (3_place.odb)                   placement, ideal   +26.3     0          0
C      trial, after the tree and its repair          placement, tree    -17.5     -114.0     13
B      release 1.1 as routed (run full11)            sign-off SPEF      -113.3    -17,660.7  376
D      release 1.0.1 after the tree (run full10)     placement, tree    -106.2    -16,867.9  357
=====  ============================================  =================  ========  =========  ========

D and B are the same logic and tree: placement estimates after the tree read
within 7 ps of the routed worst slack, so the estimate does not explain the
gap between C and B. The gap comes from synthesis and placement at the
grade's period: the hand-over path reads +135.3 ps in C and -113.3 ps in B.
The design area at placement rose from 12,599 to 12,665 um2 (52%
utilization in both).

Failing endpoints of B, release 1.1's layout, grouped (trial_table.py):

::

  unit         cause          count  worst ps   total ps  worst adverse skew ps
  u_solver     logic depth      208    -113.3   -13880.6                   54.4
  u_sched      port budget        4     -94.2     -226.2                    0.0
  u_core_rst_sync port budget     1     -63.4      -63.4                   59.6
  u_filter     logic depth       81     -59.3    -2317.7                   11.8
  u_solver     clock skew        50     -52.3    -1021.2                   59.7
  u_filter     port budget       22     -19.8     -107.0                    0.0
  u_filter     clock skew        10      -8.3      -44.7                   11.8

By start and end register (count, worst slack), with the name that the RTL
changes of release 2.0 give each group:

=====  =================================================================  =====  ========
group  path                                                               count  worst ps
=====  =================================================================  =====  ========
T1     u_solver.result_q to u_solver.coef_cb / coef_cr (hand-over)        221    -113.3
T2     pred_ready to u_sched.blocks_done_q                                4      -94.2
T3     u_core_rst_sync.sync_q[1] to desc_ready                            1      -63.4
T4     u_solver.result_q to u_solver.mantissa_q (seed normalization)     20     -61.7
T5     u_filter.s2_set to u_filter.s3_row0/1/2 (coefficient-set select)   86     -59.3
T6     u_solver.result_shift_q to u_solver.result_q (shift, saturate)     16     -42.1
T7     u_filter.s3_row1 to u_filter.queue_data                            5      -22.5
T8     pred_ready to u_filter.queue_last / queue_data                     22     -19.8
T9     u_solver.result_q to u_solver.partial_q                            1      -15.0
=====  =================================================================  =====  ========

Failing endpoints of C, the trial after the tree:

::

  unit         cause          count  worst ps   total ps  worst adverse skew ps
  u_filter     port budget       12     -17.5     -100.6                    0.0
  u_sched      port budget        1     -13.4      -13.4                    0.0

  pred_ready -> u_filter.queue_data[2][11]/D: slack -17.5 ps, data 1385.0 ps (cells 363.0,
    wires 13.0, repeaters 145.0, 8 cells), capture clock 381.8
  pred_ready -> u_sched.blocks_done_q[7]/D: slack -13.4 ps, data 1444.0 ps (cells 410.0,
    wires 25.0, repeaters 60.0, 10 cells), capture clock 437.6

The data delay of a port path includes the 530 ps outside the block and the
mean clock arrival from which the budget counts.

Paths that the review names, worst path of each (ps):

========================================  =======  =======  ==========================
path                                      B        C        note
========================================  =======  =======  ==========================
hand-over, result_q to coef_cb/cr (R14)   -113.3   +135.3   B: 26.8 ps adverse skew
sync_q[1] to desc_ready (R13)             -63.4    +72.4    B: 127 ps of repeaters
sync_q[1] to sample_ready (R13)           +80.0    +256.6
sync_q[1] to pred_valid (R13)             +41.5    +297.5   C: from queue_valid[0]
pred_ready into the block (R16)           -94.2    -17.5
========================================  =======  =======  ==========================

In B the worst hand-over path has 19 cells: the rounding add, the clamp
compare, the coefficient select and the hand-over select (913.9 ps of cells,
73.2 ps of wire). The flag paths of B are the synchronizer's second stage
driving the reset's fan-out tree (three repeaters, 127.3 ps) before the AND.

What follows from the table
---------------------------

Every group of B and C is a logic or port path; no group is caused by wire or
macro access, and clock skew turns 60 endpoints of B from a pass into a miss
by at most 59.7 ps. The RTL of release 2.0 therefore changes each of T1 to T9
at its cause (the specification's Changes by release lists each change with
its group), and the clock tree is rebuilt to cut the adverse skew and the
port skew (runs/clock_trunk.rst). Since synthesis and placement at the
grade's period already recover most of B's misses, the RTL changes are judged
again at placement before the first route.

Not run: the trial was not routed; hold was not judged here (the repair after
the tree fixes hold at both corners, and sign-off judges it on the routed
layout).

How it was run
--------------

A and C come from ``make place`` and ``make cts`` on commit 7d3d72a in an
empty build folder, B from run full11's routed database (commit 3888940)
with the SS parasitics that its sign-off wrote, and D from run full10's
``4_cts.odb``. Each was timed in an OpenROAD session of the flow, for
example for C::

  make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/flow \
    TRIAL_ODB=$PWD/build/flow/results/asap7/hermon_ccp/base/4_cts.odb TRIAL_SPEF= \
    TRIAL_CLOCKS=propagated TRIAL_JSON=$PWD/build/trial/cts.json \
    run RUN_SCRIPT=$PWD/scripts/trial_timing.tcl RUN_LOG_NAME_STEM=trial
  python3 scripts/trial_table.py --paths build/trial/cts.json --watched build/trial/cts_watched.json

For B, ``TRIAL_SPEF`` names the SPEF; for A, ``TRIAL_CLOCKS`` is left out
and ``trial_table.py`` gets ``--ideal``.
