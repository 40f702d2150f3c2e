==================================================================
Clock-buffer flavour swap on run full4's layout, run full5
==================================================================

Run full5 is run full4's layout with the swap stage that runs after the ECO
(flow/eco_swap.tcl). The checkout of run full4 was moved to commit e123eb6
(no earlier stage input changed), the swap stage and the final stage ran,
and ``make signoff THREADS=8`` followed, reusing every other stage by the
content of its inputs.

The verdict is SIGNOFF PASS with 29 checks passing. The project's clock-path
slew check, which make signoff runs after sign-off, fails on the five
leaf-buffer inputs of run full4, so ``make signoff`` ends with a failure: the
block passes sign-off but not every own check.

.. image:: pictures/full5_routed.png

What the swap did
-----------------

The stage finds the registers on port paths, takes each clock's mean
arrival at the slow corner on the ECO's parasitics, and gives the buffers
from a register more than 40 ps after its mean up to its leaf the SLVT cell
of the same size. Its report::

   before   slow  setup WNS      6.8 ps  hold WNS     21.1 ps
   before   fast  setup WNS    254.6 ps  hold WNS      5.6 ps
   275 registers on port paths
   clk_core: 174 port registers, mean 416.3 ps, latest u_core_rst_sync.sync_q[1]$_DFF_P_ at 460.5 ps
   clk_ring: 101 port registers, mean 213.3 ps, latest u_ring.shift_q[36]$_SDFFE_PP0P_ at 216.8 ps
   round 1: u_core_rst_sync.sync_q[1]$_DFF_P_ on clk_core at 460.5 ps, 44.2 ps after the mean 416.3 ps
     clkbuf_leaf_40_clk_core_regs BUFx24_ASAP7_75t_L -> BUFx24_ASAP7_75t_SL
   clk_core: 174 port registers, mean 416.2 ps, latest u_core_rst_sync.sync_q[1]$_DFF_P_ at 455.0 ps
   after    slow  setup WNS      6.8 ps  hold WNS     21.1 ps
   after    fast  setup WNS    256.5 ps  hold WNS      5.5 ps

The stage's own mean is not sign-off's (sign-off counts 202 port registers
of clk_core from its own path search and reads arrivals with its derates),
so its target of 40 ps stands below sign-off's 58.8 ps.

The first try of this run wrote the database after extracting parasitics in
the stage, which drops the router's patches: sign-off's lvs found 6 M2
shapes of the database missing from the GDS, and that run was stopped. The
stage now reads the SPEF that the ECO wrote from the same database (commit
e123eb6).

Before and after
----------------

=====================  ==============================  ==============================
figure                 run full4                       run full5
=====================  ==============================  ==============================
verdict                SIGNOFF FAIL, 28 passed         SIGNOFF PASS, 29 passed
port skew, SS          60.4 ps (limit 58.8)            55.4 ps
clock skew             90.1 ps                         85.1 ps
setup SS / hold FF     +6.8 / +5.6 ps                  +6.8 / +5.5 ps
clock network (own)    63.0 / 60.8 / 62.6 ps           63.0 / 60.8 / 62.6 ps (SS / TT / FF), FAIL
=====================  ==============================  ==============================

Setup and hold, ps (TNS 0 at every corner and mode):

=====  ===============  ================  ================
mode   SS               TT                FF
=====  ===============  ================  ================
func   +6.8 / +18.2     +182.0 / +15.8    +252.8 / +5.5
shift  +959.8 / +18.2   +1030.8 / +15.8   +1070.4 / +5.5
=====  ===============  ================  ================

Other figures: clock-pin slew 26.2 ps at TT (limit 60); data-pin slew 295.9
ps at SS (limit 320); IR drop VDD 2.03% (14.2 mV at clkbuf_tap_5), VSS 2.00%
(14.0 mV at u_matrix0); router 0, DRC 0 in judged rules (21,913 markers in
rules that stock blocks break), LVS PASS; 56,560 placed cells, 53.5%
utilization; 60.3 mW, 44.9 mW of it in the macros. The drop map and the five
worst instances are run full4's (same layout, same drop to 0.1 mV).

The tool's lines (clocks, and the verdict):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1003 s
   SIGNOFF PASS hermon_ccp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   port_skew/func/SS/clk_core 0.05545 ns (at most 0.0588), u_core_rst_sync.sync_q[1]$_DFF_P_/CLK at 0.4249, mean 0.3695; 0 of 202 port registers over

The clock-path slew check:

.. code-block:: text

   check_clock_slew: SS func: 8492 clock pins read, worst 63.0 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 5 over the 60.0 ps limit
   check_clock_slew: TT func: 8492 clock pins read, worst 60.8 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 2 over the 60.0 ps limit
   check_clock_slew: FF func: 8492 clock pins read, worst 62.6 ps at clkbuf_leaf_50_clk_s3/A (buffer input), 4 over the 60.0 ps limit

What it decided
---------------

* The block passes sign-off: SIGNOFF PASS on every check, with setup at SS
  at +6.8 ps and hold at FF at +5.5 ps.
* The clock-path slew on five leaf-buffer inputs of clk_s3 is still over the
  limit; a flavour swap cannot mend it, since the driver of that net is
  already SLVT. The ECO must split the net (a second driver at the far
  sinks), which needs routing.
