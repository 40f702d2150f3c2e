=====================================
Routed design and sign-off timing
=====================================

Run flow took the corrected netlist (RTL of commit fa887b8, flow settings of
commit cda66c8) from its placed database in build/flow through the clock tree,
global and detailed routing, fill and GDS, at NUM_CORES 8. signoff's timing
group then read the routed database with freshly extracted parasitics
(``signoff run --only timing --out build/signoff/routed_timing``).

Flow
----

=======================  ==============================================
stage                    result
=======================  ==============================================
clock tree and repair    setup WNS +1.1 ps; hold WNS -119.1 ps, TNS -11.9 ns
                         after 493 hold buffers (scan-input pins)
global route             0 overflow (M2 35.8%, M3 29.2%, M4 17.7%)
detailed route           22,077 violations after the first pass, 3,843 after
                         the second, 0 at the end (mostly M2 end-of-line)
wire                     331,376 um, 641,281 vias, nothing above M6 but 71 um
                         of M7
placed cells             59,539 standard cells (taps and fill aside)
=======================  ==============================================

.. image:: pictures/flow_routed.png

Sign-off timing
---------------

::

   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        29 of 36 items passed
     fail setup/func/SS: -0.060745 ns, u_solver.partial_q[0][3]/QN to
          u_solver.product_q[61]/D; 3 of 14327 endpoints miss, by 0.1514 ns in all
     fail hold/func/FF: -0.073131 ns, u_solver.registers_q[9][7]/QN to
          matrix_route_s3_q[0][2]/SI; 431 of 14325 endpoints miss, by 6.28 ns in all
     fail hold/shift/FF: -0.073131 ns, same path; 423 of 14301 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       13 of 16 items passed
     fail port_skew/func/SS/clk_core: 0.070418 ns (at most 0.0588),
          u_core_rst_sync.sync_q[1]/CLK at 0.5444, mean 0.474
     fail slew/func/TT: 91.975 ps (at most 60), matrix_route_s3_q[0][2]/CLK
   PASS  sdc          23 of 23 items passed

Setup misses by 61 ps on three endpoints of the solver's multiplier, inside
5% of the period. Hold misses at every corner and in both modes, worst on
scan-input pins whose chain neighbour sits on another clock-gate branch; the
scan-input hold check applies in func mode too, since the cell's constraint
does not depend on SE. The reset synchronizer's second flip-flop drives the
handshake flags, so it counts as a port register and its clock arrival is
70 ps from the mean. These three causes need, in that order: hold buffers by
ECO on the routed database or chains stitched within one gate's branch; a
reset synchronizer placed among the port registers; and a buffer on the
long clock branch to matrix_route_s3_q.

Own checks on the routed design
-------------------------------

::

   check_vt_share: PASS SLVT 7.6% of 59539 cells (limit 28%)
   check_layers: PASS, nothing on V7 M8 V8 M9 V9 Pad (6_final.def, 6_final.gds)
   scan_flush: lengths 451 451 451 451 451 451 451 451 451 451 451 451 451 451 440 134
   SCAN PASS: 7800 bits checked over 16 chains (6_final.v)

The layer check was seen to fail on a GDS with one V7 shape and on a DEF with
an M8 track, both made for the purpose under build/.

Not run on the routed design: the four-state simulation of the final netlist,
the rest of the sign-off (gate-level simulation,
equivalence, crossings, structure, layout, power, IR, DRC, LVS, goals,
faults), the hand-off views, and the full ``make signoff``.
