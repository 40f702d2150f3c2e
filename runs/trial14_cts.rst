==================================================
Clock tree and repair on the trial placement
==================================================

Run trial14 continued from its placed database (runs/trial14.rst) through the
clock tree and into global routing, with the repair after the tree moved into
flow/post_cts.tcl so that the port budgets count from the built tree. Its
netlist still had the filter's part-select fault of the RTL as Yosys read it
before commit fa887b8, so the run served the physical design only and was
stopped in global routing. The routed run continues from the corrected
netlist in build/flow.

First attempt: scan_en in setup repair
--------------------------------------

Setup repair after the tree started from a WNS of -484.8 ps and ended at
-261.3 ps on 153 endpoints, all of them scan-enable pins::

   0* | -484.774 | u_ring.u_stg_sync.out$_SDFF_PP0_/SE
   final | -261.287 | u_ring.guard_q\[2\]$_SDFFE_PP0P_/SE

The flow's SDC leaves scan_en free so that shift paths get hold repair. That
also timed scan_en's fan-out to every scan flip-flop against the 1176 ps
clk_core period, and to the clk_ring flip-flops against the crossings'
1176 ps bound. Neither path exists in a mode: scan_en is constant in func and
has 6 ns in shift, where sign-off times it. The flow SDC now has a setup false
path from scan_en with that reason, and the stage was run again.

Second attempt
--------------

::

   setup after the tree, placement parasitics:  WNS +3.5 ps, TNS 0
   hold after repair, both corners:             WNS -99.4 ps, TNS -9,670 ps
   worst hold endpoint:                         u_solver.registers_q[11][17]/SI

Global routing had no overflow (M2 36%, M3 30%, M4 18%). The repair that the
flow runs after global routing then inserted over 1,200 hold buffers in 780
passes while one endpoint stayed at -0.7 ps::

   780 | 0 | 1254 | 0 | +0.7% | -0.704 | -0.704 | u_ring.hold_q[8]$_DFFE_PP0_/SI

That repair is now skipped (SKIP_INCREMENTAL_REPAIR), and the run was stopped.

The remaining hold misses are on scan-input pins, where a chain stitched by
location joins flip-flops of differently gated clock branches. Stitching each
chain within one clock gate's branch, or accepting a lockup element at branch
changes, is the fix that these figures call for; it has not been made.

Scan shift
----------

scripts/scan_flush.sh shifted a random pattern through all sixteen chains of
the clock-tree netlist of this run::

   scan_flush: lengths 451 451 451 451 451 451 451 451 451 451 451 451 451 451 440 134
   SCAN PASS: 7800 bits checked over 16 chains

With a chain list that gives chain 3 one flip-flop too many, the same script
failed, as it must::

   SCAN FAIL: 227 of 7831 bits wrong

Without an output delay on the flip-flop models, chain 8 lost bits in the
zero-delay simulation, because a flip-flop deeper in the clock tree took its
neighbour's new value in the same time step. The script gives flip-flop
outputs 10 ps in its run-time copies of the kit's models.
