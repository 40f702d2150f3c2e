===============
Release history
===============

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe, closed as one flat block on ASAP7 with the metal stack cut at
M7. Releases 1.0 to 1.1 run clk_core at 850 MHz (1.176 ns). Releases 2.0 to
2.2.1 run it at the 950 MHz grade (1.052 ns) in the same slot, with the same
outline, pins, pin order and abstract as release 1.1. The README describes the
current release, 2.2.1 (run full22b). Each earlier release keeps here the commit that it signs
from, the run that made it, what changed in it, its figures and the commands
that sign it.

.. list-table:: Releases
   :header-rows: 1

   * - release
     - clk_core
     - run
     - built on commit
     - signs from commit
   * - 1.0
     - 850 MHz
     - full9
     - e40edb0
     - e40edb0, which now fails the lock's comparison of the top-level bench
   * - 1.0.1
     - 850 MHz
     - full10
     - 311cbbf
     - 7803d00, with ``RELEASE=1.0.1``
   * - 1.1
     - 850 MHz
     - full11
     - 3888940
     - 7803d00
   * - 2.0
     - 950.6 MHz
     - full20c
     - ad51d54 to 2b4deed
     - da0475f
   * - 2.1
     - 950.6 MHz
     - full21e
     - 53e8b80 and 5300d11
     - 7084612
   * - 2.2
     - 950.6 MHz
     - full22a
     - af82c61, 089b546 and 9a54ca3
     - cf8d4e4

To sign a release, clone the repository, check out the commit that the
release signs from and run that commit's commands in an empty build folder.
``make signoff`` rebuilds the flow from the sources and ends with the full
``signoff run`` with ``--record``, the clock-path slew check and the
project's own checks. ``signoff run signoff/hermon_ccp.toml --release`` then
runs every check again on the same database, allows nothing to stay open and
compares the figures with those that the run recorded. Give it an output
folder of its own, so that it does not empty the one that ``make signoff``
wrote.


Release 1.0
===========

Release 1.0 is the first release. It is the design of commit e40edb0 as
routed and signed off in run full9 (run record "Release run, run full9").
That run is ``make signoff THREADS=8`` on a clean clone of e40edb0. It
reused the stages up to detailed routing and fill from run full4, which built
them from an empty build folder on commit 8b2728a with the same RTL and stage
inputs. The timing ECO, the swap stage, the final stage, the views, sign-off
and the own checks ran anew.

The layout is run full4's, whose filter holds only its live bits. The timing
ECO splits each clock net whose worst sink reads over 58 ps, times new nets
with the placement estimate and repairs data-pin slew to 224 ps at SS. The
swap stage gives an SLVT cell to the leaf buffer of the core reset
synchronizer.

.. list-table:: Figures of release 1.0
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk_core period
     - 1.176 ns
     - full9
   * - block and solver cycles
     - 745 and 304
     - full9
   * - setup, func, SS / TT / FF
     - +10.0 / +184.7 / +252.6 ps
     - full9
   * - setup, shift, SS / TT / FF
     - +960.7 / +1031.4 / +1070.9 ps
     - full9
   * - hold, func and shift, SS / TT / FF
     - +19.5 / +15.5 / +3.2 ps
     - full9
   * - port skew at SS
     - 55.9 ps (limit 58.8 ps)
     - full9
   * - clock-pin slew at TT (sign-off)
     - 26.5 ps
     - full9
   * - clock-network slew, SS / TT / FF (own check)
     - 54.6 / 51.9 / 53.3 ps
     - full9
   * - clk_core mean register arrival at SS, and clock skew
     - 369.5 ps, 85.3 ps
     - full9
   * - data-pin slew at SS
     - 231.5 ps (limit 320 ps)
     - full9
   * - static IR drop, VDD / VSS
     - 2.02% (14.2 mV) / 2.00% (14.0 mV)
     - full9
   * - router markers, DRC, LVS
     - 0, 0 (21,886 stock markers), PASS
     - full9
   * - placed cells and utilization
     - 56,602, 53.5%
     - full9
   * - power at TT, workload
     - 60.3 mW
     - full9
   * - SLVT share
     - 8.1% of 56,417 cells
     - full9
   * - M7 tracks under the straps
     - 1,170 of 5,012 (23.3%)
     - full9
   * - scan shift simulation
     - PASS, 7,752 bits over 16 chains
     - full9
   * - sign-off
     - SIGNOFF PASS, 29 checks, and ``make signoff`` PASS
     - full9
   * - release check
     - SIGNOFF PASS, 30 checks
     - full9

Release 1.0 was signed on a clean clone of commit e40edb0 with these
commands::

   make signoff
   signoff run signoff/hermon_ccp.toml --release -j 6 --out build/signoff/release

Commits before 7803d00 now fail the lock's comparison of the top-level
bench, which changed after they were made, so e40edb0 no longer signs as it
stands. Its routed database is also release 1.0.1's, which signs from commit
7803d00.

Release 1.0's views are faulty. Their timing models leave the sign-off
derates out and give one clock-to-output arc for each output, and their
abstract leaves the east 2.16 um of the outline unobstructed. Against sign-off's view
of the block they were optimistic by up to 41.8 ps in setup at SS
(pred_ready) and 267.5 ps in the earliest clock-to-output (pred_valid), as
Integration notes, What the models leave out, records. Use release 1.0.1's
views in their place.


Release 1.0.1
=============

Release 1.0.1 keeps release 1.0's layout and function and changes only the
hand-off views. It was built and signed off in run full10 (run record
"Hand-off views under the sign-off derates, run full10"), ``make signoff
THREADS=8`` on a clean clone of commit 311cbbf with a build folder that held
run full9's. Every stage up to the final one was reused by the content of its
inputs, and the views, sign-off and the own checks ran anew.

Each corner has a late and an early timing model under the sign-off
derates, with setup by input transition and the latest and the earliest
clock-to-output. The abstract obstructs M1 to M7 over the whole outline
except the pin clearings. compare_views holds both models to the derated
block within 1 ps, and a top-level session compares them with the flat block
at FF and SS.

.. list-table:: Figures of release 1.0.1
   :header-rows: 1

   * - figure
     - value
     - run
   * - sign-off figures
     - every figure of sign-off's report equal to run full9's except the
       RTL simulation's run time (4.4 against 4.1 s)
     - full10
   * - setup at SS, hold at FF
     - +10.0 ps, +3.2 ps
     - full10
   * - port skew at SS
     - 55.9 ps (limit 58.8 ps)
     - full10
   * - clk_core insertion at SS, every register
     - 301.8 to 455.7 ps, mean arrival 369.5 ps with the BUFx2 driver
     - full10
   * - scan chains
     - 15 on clk_core of at most 450 flip-flops, one of 159 on clk_ring
     - full10
   * - static drop and power
     - 2.02% VDD, 2.00% VSS, 60.3 mW with 44.9 mW in the macros
     - full10
   * - models against the derated block (compare_views)
     - PASS at SS, TT and FF, most optimistic item 0.00 ps
     - full10
   * - models' slack less the flat block's in the top-level session (not
       judged)
     - output hold +9.58 ps at FF (scan_out[6]) and +7.25 ps at SS
       (scan_out[14]), input hold +4.89 ps at FF (desc_data[5]), setup at
       most +0.30 ps
     - full10
   * - ``make signoff`` time
     - 53.6 minutes, of which the views took 12.3
     - full10
   * - sign-off
     - SIGNOFF PASS, 29 checks, and ``make signoff`` PASS
     - full10
   * - release check
     - SIGNOFF PASS, 30 checks
     - full10
   * - sign-off from the later checkout (``make signoff RELEASE=1.0.1`` on
       commit 1da1f55)
     - SIGNOFF PASS, 30 checks, every own check PASS, every figure as run
       full10 recorded it
     - full11-base

Release 1.0.1 signs from commit 7803d00, the last commit before the grade's
changes. In an empty build folder::

   make signoff RELEASE=1.0.1

At that commit the target runs sign-off with ``-D release=1.0.1`` and
records no figures. Run full10's release check was ``signoff run
signoff/hermon_ccp.toml --release -j 6 --out build/signoff/release`` on
commit 311cbbf. The run records hold no release check of release 1.0.1 from
commit 7803d00.

Release 1.0.1 left the models' behaviour in a top open. The models are exact
against the block at its pins, but in a top they stay optimistic in hold at
some outputs on long wires (up to 9.6 ps at FF) and at three inputs at FF (up
to 4.9 ps). The top-level session reports these differences and does not judge
them, and the integration notes give them as a margin to allow.


Release 1.1
===========

Release 1.1 is declared on commit 3888940 and run full11 (run record
"Release 1.1, a functional ECO on release 1.0.1's layout, run full11"). A
base build from an empty build folder first rebuilt release 1.0.1 from its
RTL, byte for byte as run full10's database. Run full11a, ``make signoff
THREADS=8`` on commit 1da1f55 with that build, applied the patch and signed
it off with one failure, an exception list that named fill cells. Run full11,
the same command on commit 3888940, signs the same database.

A block whose coefficient clamp acted now predicts from the default set
(Hermon-CCP specification, Changes by release). The change is a functional
ECO on release 1.0.1's routed database. An AND3x1 and a NOR2x1 replace the
AOI21 of the solver's hand-over select in the sites of three fill cells, and
the patch's nets, the 165 scan-enable nets and 42 nets that the router's
repair moved are routed again. The outline, pins and abstract are release
1.0.1's byte for byte.

.. list-table:: Figures of release 1.1
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk_core period
     - 1.176 ns
     - full11a
   * - block and solver cycles
     - 745 and 304
     - full11a
   * - setup, func, SS / TT / FF
     - +10.7 / +185.0 / +252.8 ps
     - full11a
   * - setup, shift, SS / TT / FF
     - +961.3 / +1031.8 / +1071.2 ps
     - full11a
   * - hold, func and shift, SS / TT / FF
     - +19.4 / +15.4 / +3.1 ps
     - full11a
   * - port skew
     - 55.7 ps (limit 58.8 ps)
     - full11a
   * - clock-pin slew at TT (sign-off)
     - 26.5 ps
     - full11a
   * - clock-network slew, SS / TT / FF (own check)
     - 54.6 / 51.9 / 53.3 ps
     - full11a
   * - clk_core mean register arrival, SS / FF (sign-off's measure)
     - 370.1 / 232.8 ps, not recorded at TT
     - full11a
   * - data-pin slew at SS
     - 242.8 ps, an SE pin of a rerouted scan-enable net (limit 320 ps)
     - full11a
   * - static IR drop, VDD / VSS
     - 2.02% (14.2 mV) / 2.00% (14.0 mV)
     - full11a
   * - router markers, DRC, LVS
     - 0, 0 (21,881 stock markers), PASS
     - full11a
   * - placed cells and utilization
     - 56,603, 53.5%
     - full11a
   * - power at TT, workload
     - 60.3 mW, 44.9 mW of it in the macros
     - full11a
   * - SLVT share
     - 8.1% of 56,418 cells
     - full11a
   * - equivalence with release 1.1's synthesis
     - 6,908 of 6,908 registers
     - full11a
   * - frozen base
     - cells added 2, removed 1, resized 0, moved 0, nets rerouted 212
     - full11
   * - port timing of the models against release 1.0.1's
     - within 2 ps, largest -1.97 ps (input setup of ring_update at SS)
     - full11a
   * - ECO stage, base database to GDS, 8 threads
     - 1,290 s
     - full11a
   * - CI
     - 20.2 minutes
     - commit d81f01f
   * - sign-off
     - SIGNOFF PASS, 30 checks, frozen among them
     - full11
   * - release check
     - SIGNOFF PASS, 31 checks
     - full11-release

Release 1.1 signs from commit 7803d00. In an empty build folder::

   make signoff
   signoff run signoff/hermon_ccp.toml --release -j 6 --out build/signoff/release

``make signoff`` at that commit builds release 1.0.1's base from its RTL,
applies the patch and signs release 1.1. The base build took 6,917 s and run
full11a's ``make signoff`` on it 5,573 s, both at 8 threads.

Release 1.1 left its ECO stage's own targets unmet. The stage missed its
target of 20 minutes from the base database to the GDS by 90 s, and the router
routed 207 nets again whose pins the patch leaves alone, all listed with the
patch. The data-pin slew rose to 242.8 ps, under the limit but over the 224 ps
to which the base's timing ECO repaired. The run record gives the patch
stage's other weaknesses, its rerouted nets, its run time and the displaced
decaps.


Release 2.0
===========

Release 2.0 is the 950 MHz grade of release 1.1, declared on run full20c
(run record "Release 2.0 at 1.052 ns, signed off (full20c)"). That run is
``make signoff THREADS=8`` in an empty build folder on commit ad51d54,
restarted after its timing ECO on commit afcc61c for the swap stage's hold
mend and signed off on commit 2b4deed. Every stage input before the restart
is equal in the three commits.

clk_core runs at 1.052 ns (950.6 MHz) with release 1.1's function, ports and
handshakes. RTL changes answer the trial's nine groups of failing paths, T1
to T9, and the solver's latency rises from 304 to 358 cycles (Hermon-CCP
specification, Changes by release, Release 2.0). A trunk from the west pin
balances every register to the latest group. The pins come from release
1.1's pin table, and 554 spare cells are kept for metal-only changes. After
the RTL freeze at commit 1a9f9c0 the flags took their reset from the
synchronizer's one second stage, and the template walk's counters gained a
reset.

.. list-table:: Figures of release 2.0
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk_core period
     - 1.052 ns (goal at most 1.0526 ns)
     - full20c
   * - block and solver cycles
     - 745 and 358
     - full20c
   * - setup, func, SS / TT / FF
     - +28.6 / +168.9 / +212.1 ps
     - full20c
   * - setup, shift, SS
     - +862.5 ps
     - full20c
   * - hold, SS / TT / FF
     - +10.2 / +6.1 / +2.7 ps
     - full20c
   * - port skew, SS / TT / FF
     - 19.0 / 15.6 / 14.0 ps (limit 52.6 ps)
     - full20c
   * - clk_core mean register arrival, SS / TT / FF
     - 571.2 / 428.6 / 347.5 ps, clock skew 122.3 ps
     - full20c
   * - models' clk_core insertion against release 1.1's, SS / TT / FF
     - +219.0 / +153.6 / +117.6 ps
     - full20c
   * - clock-pin slew at TT (sign-off)
     - 35.6 ps
     - full20c
   * - clock-network slew, SS / TT / FF (own check)
     - 55.2 / 49.8 / 49.7 ps
     - full20c
   * - data-pin slew at SS
     - 235.0 ps
     - full20c
   * - static IR drop, VDD / VSS
     - 2.18% (15.2 mV) / 2.23% (15.6 mV)
     - full20c
   * - static IR drop with the macro estimates scaled by 950/850 (a what-if,
       not sign-off)
     - 2.23% VDD, 2.28% VSS at 68.8 mW
     - full20c
   * - router markers, DRC, LVS
     - 0, 0 (21,524 stock markers), PASS
     - full20c
   * - placed cells and utilization
     - 56,577, 52.0% at the floorplan and 54.0% routed
     - full20c
   * - power at TT, workload
     - 66.3 mW, 47.6 mW in the macros, 18.70 mW in the logic
     - full20c
   * - hold buffers
     - 2,112 (1,763 from the tree's repair, 349 from the ECO)
     - full20c
   * - SLVT share
     - 11.4% of 56,360 cells
     - full20c
   * - scan chains
     - 15 on clk_core of at most 469 (7,021 flip-flops), 159 on clk_ring
     - full20c
   * - spare cells
     - 554 in 16 islands (1.00%), every row site within 37.9 um of an island
     - full20c
   * - hand-off views
     - compare_views PASS, LEF equal line for line and 163 signal pins
       equal to release 1.1's
     - full20c
   * - models' slack less the flat block's in the top-level session (not
       judged)
     - output hold +9.51 ps at FF (scan_out[14]), input hold +2.79 ps
       (desc_data[3])
     - full20c
   * - CI
     - 26.8 minutes
     - commit 4359acd
   * - sign-off
     - SIGNOFF PASS, 29 checks, every own check PASS
     - full20c
   * - release check
     - SIGNOFF PASS, 30 checks, 2,653 s
     - full20c

Release 2.0 signs from commit da0475f. In an empty build folder::

   make signoff
   signoff run signoff/hermon_ccp.toml --release --out build/signoff/release

Release 2.0 left three items open, and release 2.1 closed them. The mean clock
insertion was 571.2 ps at SS, since every register waited for the latest
group. The flow's 45 um wire cut and the ECO's clock split still ran, and CI
took about 27 minutes against its aim of 20. The run holds 2,112 hold
buffers, 1,763 from the tree's repair and 349 from the ECO, whose log line
counts only the 150 inserted after its repair restarted.


Release 2.1
===========

Release 2.1 is a new layout of release 2.0 at the same grade, declared on run
full21e (run record "Release 2.1: clock and power recovery at 1.052 ns,
signed off (full21e)"). That run is ``make place THREADS=8`` in an empty
build folder on commit 53e8b80, then ``make signoff THREADS=8`` in the same
folder on commit 5300d11, whose synthesis, floorplan and placement inputs are
equal.

The RTL, function, ports, pins, outline, abstract and spare cells are
release 2.0's. clk_core's tree is rebuilt to one depth (a BUFx24 trunk with a
driver for each tap, group trees balanced by sizing, no chain or root pad),
and the hold repairs take the kit's HB delay cells. Clock nets are routed
once and kept through the ECO and the mend, so no wire cut, clock split or
swap stage remains. The outline is set by constants, and the power goal
stands in the sign-off configuration.

.. list-table:: Figures of release 2.1
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk_core period
     - 1.052 ns (goal at most 1.0526 ns)
     - full21e
   * - block and solver cycles
     - 745 and 358
     - full21e
   * - setup, func, SS / TT / FF
     - +16.1 / +184.1 / +232.8 ps
     - full21e
   * - setup, shift, SS
     - +789.7 ps
     - full21e
   * - hold, SS / TT / FF
     - +25.5 / +17.3 / +4.5 ps
     - full21e
   * - port skew, SS / TT / FF
     - 13.2 / 11.1 / 12.1 ps (limit 52.6 ps), +8.6 ps at the tree stage
     - full21e
   * - clk_core mean register arrival, SS / TT / FF
     - 381.2 / 294.9 / 245.5 ps, clock skew 36.1 ps
     - full21e
   * - models' clk_core insertion against release 1.1's, SS / TT / FF
     - +24.7 / +18.2 / +14.9 ps on the falling edge, +11.0 / +13.0 /
       +12.7 ps on the rising edge (window 25 ps)
     - full21e
   * - clock-pin slew at TT (sign-off)
     - 35.5 ps
     - full21e
   * - clock-network slew, SS / TT / FF (own check)
     - 45.6 / 43.7 / 44.0 ps, every clk_core pin at most 47.6 ps at SS at
       the tree stage
     - full21e
   * - clock nets edited after the tree stage
     - none, all 637 kept as routed
     - full21e
   * - data-pin slew at SS
     - 246.9 ps (output_scan_out_9/Y)
     - full21e
   * - models' output transition at SS
     - at most 401.6 ps (scan_out[9]), mean 140.3 ps
     - full21e
   * - static IR drop, VDD / VSS
     - 2.16% (15.1 mV) / 2.20% (15.4 mV)
     - full21e
   * - router markers, DRC, LVS
     - 0, 0 (21,556 stock markers), PASS
     - full21e
   * - placed cells and utilization
     - 54,385, 52.0% at the floorplan and 52.9% routed
     - full21e
   * - power at TT, workload
     - 63.79 mW (goal at most 65.5), 47.6 mW in the macros, 16.15 mW in
       the logic (target at most 17.9)
     - full21e
   * - hold buffers
     - 404 (347 from the tree's repair, 56 from the ECO, 1 from the mend)
     - full21e
   * - SLVT share
     - 11.6% of 54,168 cells
     - full21e
   * - scan chains
     - 15 on clk_core of at most 469 (7,021 flip-flops), 159 on clk_ring
     - full21e
   * - spare cells
     - release 2.0's 554 at the same places, every placed cell within
       37.6 um of an island
     - full21e
   * - hand-off views
     - compare_views PASS, LEF equal line for line and 163 signal pins
       equal to release 1.1's
     - full21e
   * - models' slack less the flat block's in the top-level session (not
       judged)
     - output hold +21.47 ps at SS and +19.77 ps at FF (scan_out[13]), no
       input optimistic by more than 1 ps
     - full21e
   * - CI
     - 13.8 minutes (830 s)
     - commit 7b5b1eb
   * - sign-off
     - SIGNOFF PASS, 29 checks, every own check PASS
     - full21e
   * - release check
     - SIGNOFF PASS, 30 checks, 1,363 s
     - full21e

Release 2.1 signs from commit 7084612 by that commit's commands. In an empty
build folder::

   make signoff
   signoff run signoff/hermon_ccp.toml --release --out build/signoff/release

Run full21e's placement took 11.8 minutes and ``make signoff`` from the
tree stage to the own checks 112 minutes, both at 8 threads.

Release 2.1 left the output ports' buffers far from their pins, 100.6 um on
average and 271.3 um at scan_out[14] against 48.4 um in release 2.0: the
one global placement left each port buffer anywhere on the line from its pin
to its logic, and the scan outputs' buffers stood at their chains' last
flip-flops (run record "Release 2.2's port buffers and tree before the full
run"). Release 2.2 closes it. The
models' output transitions therefore reach 401.6 ps at SS, and their output
hold is up to 21.5 ps optimistic in the top-level session at SS. Sign-off's
electrical check, at its own 5 fF port load, passes at 246.9 ps. The falling
edge's insertion at SS sits 0.3 ps inside the 25 ps window, and the IR
what-if with scaled macro estimates was not run on this layout. The
weaknesses of the design in general stand in the README.


Release 2.2
===========

Release 2.2 is a new layout of release 2.1 at the same grade, declared on run
full22a (run record "Release 2.2: port drivers beside their pins, signed off
(full22a)"). That run is ``make place THREADS=8`` in an empty build folder on
commit af82c61, then ``make signoff THREADS=8`` in the same folder on commit
089b546 and again on commit 9a54ca3, whose synthesis, floorplan and placement
inputs are equal.

The RTL, function, ports, pins, outline, abstract and spare cells are
release 2.1's. Every signal port's buffer is placed on the sites nearest its
pin and fixed before the global placement, clk_core's trunk has three feed
stages with the first two in SLVT, aimed at the middle of release 1.1's
insertion window on both edges, and the hand-off models carry each output's
timing over its load (0 to 50 fF). The views' top-level session is a check of
``make views``. Its shift constraints hold scan_en at 1, so no path from
scan_en is timed in either mode.

.. list-table:: Figures of release 2.2
   :header-rows: 1

   * - figure
     - value
     - run
   * - clk_core period
     - 1.052 ns (goal at most 1.0526 ns)
     - full22a
   * - block and solver cycles
     - 745 and 358
     - full22a
   * - setup, func, SS / TT / FF
     - +44.0 / +204.7 / +248.7 ps
     - full22a
   * - setup, shift, SS / TT / FF
     - +759.3 / +857.4 / +910.7 ps
     - full22a
   * - hold, SS / TT / FF
     - +26.0 / +16.4 / +9.5 ps
     - full22a
   * - port skew, SS / TT / FF
     - 18.1 / 16.2 / 15.1 ps (limit 52.6 ps), 21.1 ps at the tree stage
     - full22a
   * - clk_core mean register arrival, SS / TT / FF
     - 357.4 / 279.7 / 236.0 ps, clock skew 40.7 ps
     - full22a
   * - models' clk_core insertion against release 1.1's, SS / TT / FF
     - -12.9 / -2.1 / +3.2 ps on the rising edge, -4.5 / +2.5 / +6.1 ps on
       the falling edge (window 15 ps)
     - full22a
   * - clock-pin slew at TT (sign-off)
     - 37.9 ps
     - full22a
   * - clock-network slew, SS / TT / FF (own check)
     - 58.7 / 57.4 / 59.9 ps at clk_ring's tree, clk_core 51.0 / 48.9 /
       49.0 ps; every clk_core pin at most 48.2 ps at SS at the tree stage
     - full22a
   * - clock nets edited after the tree stage
     - none, all 598 kept as routed
     - full22a
   * - distance from each port's pin to its buffer
     - at most 3.6 um as placed and as routed, clock ports' first cells
       2.9 um
     - full22a
   * - data-pin slew at SS
     - 224.0 ps
     - full22a
   * - models' output transition at SS
     - at most 40.8 ps (pred_data[14]), mean 34.5 ps
     - full22a
   * - models' slack less the flat block's in the top-level session
     - at most +0.22 ps at SS and +0.07 ps at FF
     - full22a
   * - static IR drop, VDD / VSS
     - 2.14% (14.9 mV) / 2.19% (15.3 mV)
     - full22a
   * - router markers, DRC, LVS
     - 0, 0 (21,550 stock markers), PASS
     - full22a
   * - placed cells and utilization
     - 54,578, 52.0% at the floorplan and 53.0% routed
     - full22a
   * - power at TT, workload
     - 63.72 mW (goal at most 65.5), 47.6 mW in the macros, 16.08 mW in
       the logic (target at most 17.9)
     - full22a
   * - hold buffers
     - 476 (417 from the tree's repair, 56 from the ECO, 3 from the mend)
     - full22a
   * - SLVT share
     - 11.6% of 54,361 cells
     - full22a
   * - scan chains
     - 15 on clk_core of at most 469 (7,021 flip-flops), 159 on clk_ring
     - full22a
   * - spare cells
     - release 2.0's 554 at the same places, every placed cell within
       37.6 um of an island
     - full22a
   * - hand-off views
     - compare_views PASS, LEF equal line for line and 163 signal pins
       equal to release 1.1's
     - full22a
   * - CI
     - 13.8 minutes (826 s)
     - commit 579abe8
   * - sign-off
     - SIGNOFF PASS, 29 checks, every own check PASS
     - full22a
   * - release check
     - SIGNOFF PASS, 30 checks, record 17 of 17, 1,726 s
     - full22a

Release 2.2 signs from commit cf8d4e4 by that commit's commands. In an empty
build folder::

   make signoff
   signoff run signoff/hermon_ccp.toml --release --out build/signoff/release

Run full22a's placement took 13.7 minutes and the first ``make signoff``
from the tree stage to the views 108.8 minutes, both at 8 threads.

Release 2.2 left scan_en untimed: its shift constraints held scan_en at 1
and its func constraints at 0, so no setup or hold from scan_en was checked
at any corner, while the flow's constraints gave sign-off as the reason for
leaving scan_en's setup out. Release 2.2.1 times it. The weaknesses of the
design in general stand in the README.
