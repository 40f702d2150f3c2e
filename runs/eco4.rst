=================================================
ECO with the flow's dont-use list, run eco4
=================================================

Run eco4 repeats run full3's ECO stage with commit 6c452a9's change: the ECO
applies the flow's dont-use list before it repairs. It ran in the build of
run full3 after that checkout was moved to commit 1e6642c; every stage up to
the routed, filled database was reused by the content of its inputs, the ECO
stage ran again from that database (its input, ``5_3_fillcell.odb``, is never
written), and ``make signoff THREADS=8`` followed. The RTL is run full3's, so
the rtl check still fails as it did there.

The verdict was SIGNOFF FAIL with 26 checks passing. rtl failed on the old
RTL, and electrical failed only on its own pending row: every pin is within
its limit at every corner and mode, and the tool asked for the row to be
removed.

The layout is run full3's with the ECO's 200 cells added and the signals
routed again; its picture is run full3's (pictures/full3_routed.png), and so
is the drop map.

What the ECO did
----------------

The ECO's report::

   before   slow  setup WNS     41.9 ps  TNS        0.0 ps  hold WNS     -7.2 ps
   before   fast  setup WNS    295.6 ps  TNS        0.0 ps  hold WNS    -11.2 ps
   new cells 200, resized or moved 0, removed 0, nets touched 386
   after    slow  setup WNS     40.5 ps  TNS        0.0 ps  hold WNS      9.2 ps
   after    fast  setup WNS    303.7 ps  TNS        0.0 ps  hold WNS      5.5 ps

The first slew repair found 2 violations and inserted 3 buffers, and hold
repair inserted 197 buffers. The routed netlist has no HB cell and no other
cell of the dont-use list (run full3: an HB1xp67 wire buffer and 178 HB4xp67
hold buffers).

Before and after
----------------

=======================  ===============================  ===============================
figure                   run full3                        run eco4
=======================  ===============================  ===============================
data-pin slew, SS        330 ps on 2 pins (limit 320)     294.9 ps at _059532_/A, none over
data-pin slew, TT / FF   under 320                        272.0 / 264.3 ps
setup SS / hold FF       +44.2 / +6.8 ps                  +40.5 / +5.5 ps
clock network (own)      59.8 / 54.0 / 54.5 ps            59.2 / 53.4 / 53.9 ps (SS / TT / FF)
clock-pin slew, TT       26.1 ps                          25.3 ps
port skew                29.2 ps                          29.2 ps
IR VDD / VSS             2.03% / 2.01%                    2.03% (14.2 mV) / 2.01% (14.1 mV)
router, DRC, LVS         0, 0, PASS                       0, 0 (21,763 in stock rules), PASS
placed cells             56,665                           56,684
=======================  ===============================  ===============================

Setup and hold, ps:

=====  ===============  ================  ================
mode   SS               TT                FF
=====  ===============  ================  ================
func   +40.5 / +17.4    +226.1 / +13.6    +302.4 / +5.5
shift  +949.4 / +17.4   +1027.7 / +13.6   +1069.3 / +5.5
=====  ===============  ================  ================

The tool's lines for electrical and the verdict::

   FAIL  electrical   13 of 14 items passed, 222 s
           fail pending/*: nothing fails under the pending row hermon_ccp:electrical: remove the row
   OPEN  rtl          4 of 6 items passed, 1436 s
   SIGNOFF FAIL hermon_ccp (not signed off): 26 passed; failed: electrical; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

(lock was not applicable because the build's checkout has no locked limits
beside it to compare with; the CI compares them.) The clock-path slew check
passed at every corner and mode, and every own check passed.

What it decided
---------------

* The ECO's dont-use list closes the data-pin slew: 294.9 ps at SS against
  320 ps. The electrical row leaves signoff/pending.
* Hold at FF is 1.3 ps lower than in run full3, since the hold buffers are now
  BUFx2 cells rather than HB4xp67 delay cells.
