===============================
First full sign-off, run flow
===============================

The routed database of run flow (RTL of commit fa887b8, flow of commit
cda66c8) went through every sign-off check once, at commit 193e40f with
the M7 feed points of the plan added (``signoff run signoff/hermon_ccp.toml
-j 6 --out build/signoff/full_flow``, 32 minutes). The verdict was
SIGNOFF FAIL.

==================  =======  ==============================================
check               result   figure or first failing item
==================  =======  ==============================================
lock, design        PASS
bench, coverage     PASS     block 745 cycles, solver 304 cycles
mutants, faults     PASS
gatesim, equiv      PASS     equivalence compared with scan_en at 0
size, placement     PASS     59,724 placed cells, utilization 54.4%
macros, grid, lvs   PASS     LVS traced metal to the cells' pins
routing, drc        PASS     0 router markers, 0 DRC violations
power               PASS     60.9 mW, of it 44.9 mW in the eight macros
electrical, sdc     PASS
slack               OPEN     setup -60.7 ps (SS), hold -73.1 ps (FF)
clocks              OPEN     port skew 70.4 ps, clock-pin slew 92 ps (TT)
ir                  FAIL     VDD 10.37% (72.6 mV), VSS 9.39%, limit 3%
structure           FAIL     26 unread descriptor inputs not listed
crossings           FAIL     u_ring.need matched no entry (named need_q)
rtl                 FAIL     2,940 of 7,121 registers not proved equal
record              ERROR    no row in runs/signoff.csv yet
==================  =======  ==============================================

Static drop
-----------

.. image:: pictures/flow_ir_vdd.png

The map (``scripts/ir_map.py``, worst drop in each 1 um tile, red at 3%,
white beyond) puts the drop below and between the macros along the north
edge, far from the south feed points and under macros that draw 45 mW of
the 61 mW. Segment currents show 4.3 mA on the easternmost VDD strap
(x 307.9 um), which carries the current of the register file at the east
end over 12 um of M7 at 0.40 ohm a square. The next run places the M5, M6
and M7 pairs every 5.4 um instead of 10.8 um and widens the M5 straps.

::

   fail drop/VDD: 10.368 % (at most 3), 72.6 mV at u_matrix1.u_macro (314.42, 63.936)
   fail drop/VSS: 9.3863 % (at most 3), 65.7 mV at u_matrix1.u_macro (314.42, 63.936)

Configuration faults
--------------------

The descriptor's tag (bits 13:6) and reserved bits (31:14) are never read,
as the interface specification says, and are now listed under
``[[allow]]``. The core's request register ``need_q`` drives the ring's
output ``need`` and takes that name in the netlist, so the crossing entry
now names ``u_ring.need``.

RTL comparison
--------------

The rtl check lists 29 registers whose next state differs and 2,911 that it
could not match, mostly in the filter's row buffers and the accumulator
lanes, while equivalence with the synthesized netlist and the gate-level
run of every bench test pass. The cause is not found yet; it stays open.

Not run here: the hand-off views and the project's own checks, which ran on
this database separately (runs/flow_routed.rst).
