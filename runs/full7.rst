==================================================================
Clock split over 58 ps, runs full7 and full8
==================================================================

Runs full7 and full8 are run full4's layout (stages up to detailed routing
and fill reused by the content of their inputs) with the ECO's clock split
restricted to nets over 58 ps, then the swap stage, the final stage, the
views and ``make signoff THREADS=4``, side by side:

* run full7: commit 9c318c8, the split alone;
* run full8: commit b7aff34, the split with the placement estimate set in
  the ECO, so that its repairs time new nets with their wires.

Both give SIGNOFF FAIL with 28 checks passing: sign-off's data-pin slew
(electrical) fails, and every other check passes. The project's clock-path
slew check and the other own checks pass in both.

The split
---------

The ECO's report of run full8 (run full7's is the same up to the repairs)::

   before   slow  setup WNS     -1.3 ps  TNS       -1.3 ps  hold WNS      7.1 ps
   before   fast  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS    -12.0 ps
   clock net net6973: 5 sinks over 53 ps, worst 56.3 ps, not split
   clock net net6970: 8 sinks up to 65.8 ps moved to eco_clock_0 at (249.6, 33.4)
   clock net net6976: 2 sinks over 53 ps, worst 53.8 ps, not split
   clock nets split: 1
   new cells 308, resized or moved 1, removed 0, nets touched 614
   wires taken off 56472 nets
   after    slow  setup WNS      7.4 ps  TNS        0.0 ps  hold WNS     20.2 ps
   after    fast  setup WNS    252.3 ps  TNS        0.0 ps  hold WNS      3.3 ps

Run full7's ECO read hold at FF +0.6 ps after routing, on the scan path
behind the split buffer (u_solver.registers_q[12][10] to [12][11]) that run
full6 also left at +0.6 ps; its log shows EST-0027 (no estimated
parasitics) before each repair. Run full8's log shows none, its hold repair
put 190 buffers where run full7's put 278, and that path no longer binds.

The data-pin slew
-----------------

Sign-off's lines:

.. code-block:: text

   run full7: fail slew/func/SS: 36 pins over; worst place6235/A 0.3486 ns (at most 0.32), place6234/A 0.3473 ns (at most 0.32)
   run full8: fail slew/func/SS: 29 pins over; worst _065077_/B 0.3375 ns (at most 0.32), _065073_/A2 0.3375 ns (at most 0.32)

The failing pins are the far loads of two nets that the ECO did not touch:
net6221 (place6238, BUFx10, 99 loads) and net5051 (place5068, BUFx10, 87
loads). Their worst load pin at SS, in sessions on each run's final
database and sign-off's parasitics, and on the flow's own route before the
ECO:

=========  ==================  =================  =================  =================
net        flow's route        run full5          run full7          run full8
=========  ==================  =================  =================  =================
net6221    252.1 ps            295.1 ps           348.6 ps           268.7 ps
net5051    257.9 ps            295.9 ps           282.5 ps           337.5 ps
=========  ==================  =================  =================  =================

Each net's wire capacitance stayed within 2% (net6221: 19.07, 19.37 and
19.01 fF in runs full5, full7 and full8) and its wire length per layer
within a few microns (net6221: 36 um on M2, 55 to 58 um on M3, 14 to 21 um
on M4). The ECO removes every signal wire and routes again, and on these two
nets the far pins came out up to 38% slower than on the flow's route. The
ECO's slew repair aimed at 10% under the limit (288 ps) on the flow's
route, where they read 252 and 258 ps, so it left them.

Before and after
----------------

=====================  ====================  ====================  ====================
figure                 run full5             run full7             run full8
=====================  ====================  ====================  ====================
verdict                SIGNOFF PASS, 29      SIGNOFF FAIL, 28      SIGNOFF FAIL, 28
failed                 none                  electrical            electrical
data-pin slew, SS      295.9 ps              348.6 ps              337.5 ps
setup SS / hold FF     +6.8 / +5.5 ps        +7.0 / +0.6 ps        +7.4 / +3.2 ps
clock network (own)    63.0 ps, FAIL         53.9 ps, PASS         55.1 ps, PASS
port skew, SS          55.4 ps               55.8 ps               55.1 ps
clock skew             85.1 ps               85.8 ps               85.0 ps
IR drop VDD / VSS      2.03% / 2.00%         2.03% / 2.00%         2.03% / 2.00%
router, DRC, LVS       0, 0, PASS            0, 0, PASS            0, 0, PASS
placed cells           56,560                56,544                56,571
=====================  ====================  ====================  ====================

What it decided
---------------

* Splitting only the net over 58 ps mends the clock-path slew and keeps
  setup at SS where run full5 had it (+7.0 and +7.4 ps against +6.8 ps).
* With the placement estimate, the ECO's hold repair reads the split's
  delay, and hold at FF after routing rises from +0.6 to +3.2 ps.
* The ECO's slew repair needs more margin than the spread of its own
  re-route: it now repairs every pin over 224 ps, 30% under the limit
  (commit e40edb0).
