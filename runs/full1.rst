======================================
Full rebuild and sign-off, run full1
======================================

Run full1 is ``make signoff THREADS=8`` on a clean clone of commit 0cf866c
(RTL of fa887b8), with build/ on an empty folder: synthesis, floorplan,
placement with scan stitching, the clock tree and repair, global and detailed
routing, the timing ECO, fill and GDS, the hand-off views, the feed-point
check, ``signoff run signoff/hermon_ccp.toml -j 8 --record`` and the project's
own checks. The flow took 2 hours 10 minutes and sign-off 25 minutes. The
verdict was SIGNOFF FAIL. Every failing check now has a row in
signoff/pending.

.. image:: pictures/full1_routed.png

Flow
----

=======================  =====================================================
stage                    result
=======================  =====================================================
placement                53,623 cells, 6,892 flip-flops, utilization 51.5%;
                         setup WNS +78.4 ps, hold -8.5 ps (placement
                         parasitics); 16 chains, 4 links between branches
clock tree and repair    branch means 397 to 438 ps at SS, macros 460 ps;
                         1,146 hold endpoints mended with 2,500 buffers
global route             0 overflow; M2 35.4%, M3 28.3%, M4 15.9%
detailed route           22,366 violations after the first pass, 0 at the end
ECO, before              setup +44.4 ps (SS), hold +0.3 ps (FF), extracted
ECO, after               175 cells added; setup +46.6 ps, hold +6.6 ps
=======================  =====================================================

Sign-off
--------

====================  =======  ================================================
check                 result   figure or first failing item
====================  =======  ================================================
bench, coverage       PASS     block 745 cycles, solver 304 cycles
mutants, faults       PASS
gatesim, equiv        PASS
structure, crossings  PASS
placement, macros     PASS     57,046 placed cells, utilization 53.7%
grid, power           PASS     60.4 mW, 44.9 mW of it in the macros
slack                 PASS     setup +55.5 ps (SS), hold +6.1 ps (FF)
clocks                OPEN     clock-pin slew 86.2 ps at TT on 3 pins (60)
electrical            FAIL     354 ps slew on 2 pins at SS (320)
ir                    FAIL     VSS 3.70%, VDD 3.59% (3%)
routing               FAIL     18,534 markers, 17,146 of them M2 Min_Area
drc                   FAIL     16,211 V1.M2.EN.2 and 29 others
lvs                   FAIL     6 M2 shapes missing from the GDS
rtl                   FAIL     2,942 of 7,122 registers not proved
====================  =======  ================================================

Setup and hold at every corner and mode, in ns:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   0.0555  0.0250  0.1837  0.0154  0.2551  0.0061
shift  0.9166  0.0250  1.0027  0.0154  1.0500  0.0061
=====  ======  ======  ======  ======  ======  ======

The worst setup path runs from u_filter.s3_rows[1][40] to
u_filter.queue_data[2][14] (+55.5 ps), and the worst hold path from
u_solver.registers_q[15][4] to u_solver.exponents_q[0][3] (+6.1 ps at FF).
The clock tree, balanced on M5's wire resistance with the macros hung on the
register tree, leaves 34.4 ps of port skew (limit 58.8) and 87.7 ps of skew;
run flow missed hold by 73 ps with the stock tree.

Routing, DRC and LVS fail for one cause. The ECO extracted the parasitics
before it wrote the database, and extraction drops the detailed router's
patches: the routed DEF holds no patch rectangle, while run flow's held
96,659. The patches mend minimum area and via enclosure, which explains the
Min_Area and V1.M2.EN.2 markers, and 6 patches left in the database reached
no GDS. flow/eco.tcl now writes the database first; that change has not yet
been through a full run.

::

   fail drop/VDD: 3.5854 % (at most 3), 25.1 mV at u_matrix1.u_macro (314.42, 63.936)
   fail drop/VSS: 3.6959 % (at most 3), 25.9 mV at u_matrix1.u_macro (314.42, 63.936)

.. image:: pictures/full1_ir_vdd.png

The denser grid brought the drop from 10.4% (run flow) to 3.7%. Only the
pins of the east register file u_matrix1 exceed 3%. It stands against the
east core edge, where the last VDD strap pair lies west of its pins.

Own checks
----------

::

   power-sources: PASS, signoff/power_sources.toml matches the routed straps
   SCAN PASS: 7800 bits checked over 16 chains
   FOURSTATE PASS: no unknown control output in 3500 cycles, 256 predictions
   check_layers: PASS, nothing on V7 M8 V8 M9 V9 Pad in 2 files
   check_vt_share: PASS SLVT 7.9% of 56861 cells (limit 28%)
   figures: core utilization 53.3% (57054 cells and macros, 12789 of 24008 um2)
   figures: clk_core: 6766 sinks, slow latest 350.0 to 452.3 ps (mean 377.4, spread 102.3),
            fast earliest 186.1 to 268.8 ps (mean 206.4, spread 82.7)
   figures: clk_ring: 136 sinks, slow latest 204.6 to 267.1 ps (mean 207.4, spread 62.5),
            fast earliest 110.1 to 155.7 ps (mean 112.2, spread 45.5)
   figures: func mode: worst clock-network slew 200.5 ps at clkbuf_macro_3/A (slow corner)
   check_floorplan: PASS starting utilization 52.2% (target 52%)
   check_floorplan: PASS grid straps take 1170 of 5012 M7 tracks (23.3%, limit 25%)
   own-checks: PASS

The figures script was seen to fail on run flow's database with its
parasitics file taken away, and the feed-point comparison on run flow's
database, whose straps stand every 10.8 um::

   figures: FAIL, no parasitics in .../6_final.spef
   power-sources: FAIL, signoff/power_sources.toml differs from the straps of run flow's database

The layer, SLVT, scan and four-state checks failed on their planted bad inputs
earlier (runs/flow_routed.rst). The clock-network slew is reported, not
judged, since the SDCs set no clock-path limit. Its worst pins are the inputs
of the macro clock buffers, whose feed nets reach across to the macros.
