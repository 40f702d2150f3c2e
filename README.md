# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, with about 56,600 placed cells
and eight SRAM macros.

**Release 2.0, the 950 MHz grade, is declared on run full20c** (commit
2b4deed; runs/full20c.rst) and stays the product: release 1.1's function with
clk_core at 1.052 ns (950.6 MHz) in the same slot, with the same outline,
pins, pin order and abstract, and with spare cells for later metal-only
changes. `signoff run` gives SIGNOFF PASS with 29 checks at the locked limits
and the grade's goal (period_ns 1.052, at most 1.0526), `signoff run
--release` SIGNOFF PASS with 30 (the record's 17 figures equal), and every own
check passes. Release 2.0 signs from commit da0475f by that commit's own
commands: `make signoff` in an empty build folder runs its whole flow and
signs it.

**Release 2.1** (clock and power recovery at the same grade) is not declared.
This checkout builds its candidate: release 2.0's RTL and function with
clk_core's tree rebuilt to one depth by the project's own scripts, clock nets
kept as routed through the timing ECO, and the outline as frozen constants.
Its first routed trial, run full21b (runs/full21b.rst), cut the hold buffers
from 2,112 to 555 and the logic's power from 18.70 to 15.76 mW with port
skew 19.9 ps, but missed the models' latency window and two sign-off items;
the changes for them are in this checkout and have not yet been through a
full run (see Status).

**Release 1.1** (a saturated block predicts from the default set) is declared
on commit 3888940 and run full11, as a functional ECO on release 1.0.1's
routed database (runs/full11.rst). **Release 1.0.1** (release 1.0's layout
with new hand-off views) is declared on run full10 (commit 311cbbf), and
**release 1.0** on run full9 (commit e40edb0). Releases 1.0.1 and 1.1 sign
from commit 7803d00, the last commit before the grade's changes, by that
commit's commands: `make signoff` for release 1.1 and `make signoff
RELEASE=1.0.1` for release 1.0.1. Commits before 7803d00 now fail the lock's
comparison of the top-level bench, which changed since they were made.

![Routed layout, run full20c](doc/layout.png)

The picture is the routed database of run full20c: the six template SRAMs
and the two matrix register files along the north edge, the M7 supply straps
running north to south every 5.4 um, and the cells below and beside the
macros. runs/pictures/full20c_clock_tree.png shows clk_core's tree.

## Targets and results

The grade's own targets stand beside the specification's limits, which stay
the bars of sign-off (1.176 ns is a ceiling on clk_core's period). Release
1.1's figures come from run full11a (release 1.1's routed database, built on
the base from an empty build folder) and run full11, which signs the same
database; rows that name run full9 are figures of the layout that release 1.1
inherits. Release 2.0's figures come from run full20c, `make signoff
THREADS=8` from an empty build folder (commits ad51d54 to 2b4deed, with equal
inputs for every stage that was not built again; runs/full20c.rst).

| target | limit (grade target) | release 1.1 | release 2.0, run full20c |
|---|---|---|---|
| clk_core period | at most 1.176 ns (grade: 1.0526 ns) | 1.176 ns | 1.052 ns |
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles (full11a) | 745 cycles |
| solver latency | at most 720 cycles | 304 cycles (full11a) | 358 cycles |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 56,603 placed (full11a) | 14 lanes, 56,577 placed |
| outline | 4:1, long edges north and south; die at most 25,722 um2 | 320.76 x 80.19 um die, core 316.44 x 75.87 um | the same |
| utilization | 52% at the start | 52.2% at the floorplan, 53.5% routed (full9) | 52.0% at the floorplan, 54.0% routed |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +10.7 ps at SS (full11a) | +28.6 ps at SS, +168.9 ps at TT, +212.1 ps at FF |
| hold, func and shift | slack at least 0 at SS, TT, FF | +3.1 ps at FF (full11a) | +2.7 ps at FF, +6.1 ps at TT, +10.2 ps at SS |
| port skew | 5% of the period (grade: 52.6 ps) | 55.7 ps (full11a) | 19.0 ps at SS, 15.6 ps at TT, 14.0 ps at FF |
| clock-pin slew (sign-off) | 60 ps at TT | 26.5 ps (full9) | 35.6 ps |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 54.6 / 51.9 / 53.3 ps at SS / TT / FF (full11a) | 55.2 / 49.8 / 49.7 ps at SS / TT / FF |
| clock insertion (reported) | none | clk_core mean 369.5 ps at SS, 302 to 456 ps (full11a) | clk_core mean 571.2 ps at SS, 428.6 ps at TT, 347.5 ps at FF; clock skew 122.3 ps |
| slew on data pins | Liberty's 320 ps at SS | 242.8 ps (full11a) | 235.0 ps |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.02% VDD, 2.00% VSS (full11a) | 2.18% VDD (15.2 mV), 2.23% VSS (15.6 mV); as a what-if with the macro estimates scaled by 950/850 (signoff/whatif_macro_power.toml, not sign-off), 2.23% VDD (15.6 mV) and 2.28% VSS (16.0 mV) at 68.8 mW |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,881 stock markers), LVS PASS (full11a) | 0 router markers, 0 DRC (21,524 stock markers), LVS PASS |
| RTL against netlist, equivalence | proved equal | PASS (full11a) | PASS (equiv and rtl) |
| crossings | pass | PASS (full9) | PASS |
| power | reported | 60.3 mW, 44.9 mW in the macros (full11a) | 66.3 mW, 47.6 mW in the macros |
| signal layers | M1 to M7, nothing on V7 or above | PASS (full9, own checks) | PASS (own check) |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% (full9) | 23.3% (1,170 of 5,012 tracks) |
| SLVT share | at most 28% of cells | 8.1% (full11a) | 11.4% of 56,360 cells |
| scan chains | at most 500 flip-flops; at most 7,500 on clk_core (grade) | 16 chains, at most 450 (full9) | 15 chains of at most 469 on clk_core (7,021 with 98 spare flip-flops), 159 on clk_ring; shift simulation PASS |
| four-state reset (own check) | no unknown control output after reset | PASS (full9) | PASS on the routed netlist: 256 predictions, no unknown control output in 3,500 cycles (and on the RTL) |
| spare cells | about 1% of the cells, every cell within about 40 um of an island (grade) | none | 554 cells in 16 islands (1.00%), every row site within 37.9 um of an island |
| hand-off views | models optimistic by at most 1 ps; LEF and pin table equal to release 1.1's (grade) | PASS (full11a) | compare_views PASS; compare_abstract PASS: LEF equal line for line, 163 signal pins equal |
| CI | at most 180 minutes, aim 20 | 20.2 minutes (commit d81f01f) | 26.8 minutes on commit 4359acd, beside two flow runs (placement 920 s after the floorplan at 512 s); this checkout: 17.9 minutes on commit 6d71b55, beside one flow run (synthesis and floorplan 395 s, placement 559 s without the placement that ignored pins, early check 113 s; the function group's 663 s beside them) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (full11) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |

## Status

Release 2.1's targets and where they stand. "Trial" is run full21b: the
flow of commits 4f9a27d (tree stage, routing) and fff7292 (ECO), built on a
reused placement of the same flow, with sign-off's layout checks only
(runs/full21b.rst); it is no release run. Release 2.0's figures are run
full20c's (runs/breakdown20c.rst).

| target | release 2.0 (full20c) | release 2.1 target | trial full21b | state |
|---|---|---|---|---|
| models' clk_core latency against release 1.1's (scripts/compare_releases.py, "mean" rows) | +219.0 / +153.6 / +117.6 ps at SS / TT / FF | within 25 ps at each corner | -52.0 / -30.5 / -23.6 ps | missed at SS and TT; with a driver for each group and one pad stage, run full21d routed (before its ECO) within 2.2 ps of release 1.1's register latency at SS and 1.2 ps at FF in sign-off's measure (runs/tree21.rst); its models were not taken, and the pad now stands beside the feed in two stages |
| port skew | 19.0 / 15.6 / 14.0 ps | at most 52.6 ps in sign-off; tree stage within 30 ps at SS | 19.9 ps in sign-off; +21.7 ps at the tree stage | met in the trial |
| clock-pin slew | own check 55.2 ps at SS with the wire cut and two splits | own 60 ps check met by the tree as built; tree stage at most 50 ps at SS | sign-off 54.4 ps; own measure 74.2 ps at SS at one register (79.8 ps at the tree stage) | missed; with the balance's slew guard the same register still read 65.0 ps at the tree stage (tree21i): a register 30 um from its leaf's others |
| clock nets edited after the tree stage | 45 um cut, 2 splits, swap stage | none | none: the ECO kept all 544 clock nets and re-routed 237 other nets | met |
| logic power at TT (power_mw less the macros' 47.6 mW) | 18.70 mW | at most 17.9 mW | 15.76 mW (63.40 mW) | met in the trial; the goal on power_mw is not yet set in the configuration |
| hold buffers | 2,112 (1,763 + 349) | at most 500 | 555 (499 + 56) | missed by 55 |
| hold at FF in sign-off | +2.7 ps | at least 0 | -1.9 ps at scan_in[3] | missed in the trial |
| outline | from the synthesized area | frozen constants | 320.76 x 80.19 um die, 316.44 x 75.87 um core from flow/outline.tcl | met |

Closed for release 2.1 in this checkout: the breakdown of release 2.0's
tree, hold buffers and power (runs/breakdown20c.rst); the tree rebuilt to
one depth (flow/clock_trunk.tcl, flow/clock_groups.tcl, flow/clock_balance.tcl:
a trunk with one feed and two branch buffers to eight taps, a driver, mids and
leaves below each group's cell, the macros' leaves on the taps ahead of their
registers by design, the balance by sizing with no chain); the tree stage
timed and balanced on global routes; no wire cut, no clock split, no
port-register buffer and no swap stage; the ECO and the mend route only the
nets that they change (and the scan enable's), in one shared block
(flow/eco_route.tcl), and stop if a clock net is among them; the outline as
constants; the flags' direct reset checked on the routed database
(scripts/check_reset_flags.tcl, in `make own-checks`); pred_data judged in
the four-state run; pins placed in the floorplan and the chains stitched
after the global placement, which drops the flow's placement without pins
(207 s in run full20c); CI at 17.9 minutes (commit 6d71b55); review rows
R20 to R24 in the design review.

Open for release 2.1: a full run from an empty build folder with the changes
after the trial (root pad, group drivers, the balance's slew guard, scan
output buffers, the scan enable's nets in the ECO), its sign-off, views and
record; the models' latency window, the own clock-network slew check and hold
at FF on that run; hold buffers under 500 (the tree stage of run full21d,
with the group drivers, inserted 559); the power goal in the sign-off
configuration; the integration notes' Changes in release 2.1. The tree's
register leaves still spread about 60 ps at the tree stage (-30.2 to +21.7 ps
about their mean, tree stage of run tree21g): the small groups' leaves come
early at their smallest sizes, and leaves whose clusters span 30 to 40 um come
late.

Closed for release 2.0: the timing trial at the grade's period
(runs/trial20.rst: release 1.1's RTL synthesized and placed at 1.052 ns
meets at placement and misses by 17.5 ps after the tree, while release 1.1's
routed layout misses by 113.3 ps on 376 endpoints in groups T1 to T9); the
RTL change for each group with its latencies (Hermon-CCP specification,
Changes by release: P 304 to 358 cycles, block interval 745); the solver's
unit case in which only the last converted coefficient clamps, on the RTL of
both select terms, with a mutant that it kills; `make select-mutants` (all
four killed, on the RTL of commit 1a9f9c0); the review rows R13 to R19; the
trunk tree (runs/clock_trunk.rst); release 1.1's pins from their table and
the abstract equal to release 1.1's; the spare cells; and the full run
full20c, signed off with every own check.

The RTL was frozen for release 2.0 at commit 1a9f9c0 (placed timing +59.6 ps
at SS with ideal clocks). Two changes followed, each for a check that run
full20a failed: the flags take their reset from the synchronizer's one
second stage, which the flow puts beside their gates ahead of the fan-out
tree (sign-off's crossings check refused the copies of the second stage;
review row R13), and the template walk's counters reset as well as clear at
a block's start (the four-state run of the routed netlist kept one of them
unknown). The specification's Release 2.0 section lists both.

Release 2.0's own open items, which release 2.1 takes up: the mean clock
insertion of 571.2 ps at SS (every register waited for the latest group), the
flow's 45 um wire cut and the ECO's clock split, and CI at about 27 minutes.

RTL freeze of the design: the RTL was frozen at commit fa887b8, with LANES =
14, a die of 320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting
utilization of 52.2%; release 1.1 added one term to the solver's hand-over
select, and release 2.0's pipeline changes were frozen at commit 1a9f9c0.

## Using the repository

You need OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, OpenSTA (`sta`,
for the views' top-level session), Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest,
and the `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from the installed flow; `make platform` builds a copy of it with the
stack cut at M7 under build/.

| command | what it does |
|---|---|
| `make test` | the CI checks, side by side with a log each under build/test: model tests and program walk, unit benches, the testbench, the four-state reset simulation, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make cases` | regenerates tests/cases from the reference model |
| `make mutant-proofs` | proves the mutants that survive the bench equivalent at the ports |
| `make select-mutants` | the mutants of the hand-over select term, each of which the testbench must fail (about 16 minutes; not in `make test`) |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make cts`, `make route` | the tree (trunk, group drivers, mids and leaves, balanced by sizing on global routes) with its repair, and routing |
| `make final` | the routed database after the timing ECO and the hold mend, and the GDS |
| `make views` | hand-off views under build/views/2.0, one tool session a corner, side by side: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, their comparison with the routed block, the comparison of the LEF and pin table with release 1.1's (scripts/compare_abstract.py), and the top-level session at FF and SS |
| `make own-checks` | the project's checks on the routed design, the flags' direct reset among them |
| `scripts/tree_stages.tcl`, `scripts/hold_classes.tcl`, `scripts/power_classes.py` | the clock tree's stages and figures at one corner, the hold buffers by path class, and the workload's power by cell class (commands in runs/breakdown20c.rst) |
| `make signoff` | everything above, the feed-point check, the views, the full `signoff run` with `--record`, the clock-path slew check at every corner and mode, and the own checks |
| `scripts/bench_netlist.sh NETLIST [HERMON_CCP_RELEASE_1_0_1]` | the top-level testbench on a gate netlist |
| `scripts/trial_timing.tcl`, `scripts/trial_table.py` | a database's failing setup endpoints at SS grouped by unit, cause and register pair (commands in runs/trial20.rst) |
| `scripts/load_sweep.tcl` | one output's arrival against its load, with the parasitics read three ways |
| `scripts/spare_list.tcl` | the list of spare cells and the map of their islands from a database (SPARE_LIST_ODB, SPARE_LIST_DIR) |
| `signoff run signoff/whatif_macro_power.toml --only power,ir --out build/signoff/whatif` | the static drop with the macro power estimates scaled by 950/850, a what-if and not sign-off |

The test command is `make test`, and `.ci/run` installs what it needs and runs
it.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; ccp_solver_prog.sv and ccp_recip_rom.sv are generated by model/solver_program.py |
| sim/ | simulation models of the two macros |
| tb/ | top-level testbench and the four-state reset bench |
| tests/ | generated vectors (cases/, with release 1.0.1's predictions, coefficients and flags in cases/release_1_0_1/), unit benches (unit/), planted faults (faults/), mutant proofs, the select-term mutants and the late-clamp mutant (mutants/) |
| model/ | reference model, vector generator, solver program scheduler and walker |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration, floorplan, grid, scan and clock-tree hooks, the stack-cut script |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits, feed points and pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Notes on the limits

The locked limits give a planned size of 100,000 cells, while the requirements
plan about 50,000 placed cells. The size check only bounds the synthesized
netlist at 1.5 times the planned size, so the difference changes no verdict
here; the lane count was chosen against the requirements' 50,000.

## Known weaknesses

* The repair after the tree runs on placement estimates, with clock wires on
  M5, although the tree is balanced on global routes: the repair on global
  routes stopped on EST-0104 in the tree stage with or without a fresh global
  routing (run full21a). Routed, the trial's tree came 9% earlier than its
  global routes read (323.3 against 355.2 ps at SS).
* The root's pad (two BUFx4f) and the groups' drivers were sized for the
  models' latency window from one routed trial; their routed effect is not yet
  measured.
* The tree's register leaves spread about 60 ps at the tree stage: the small
  groups' leaves stay early at the smallest sizes, and leaves whose clusters
  span 30 to 40 um come late. The balance sizes one level after another and
  cannot trade a smaller mid for a faster group driver.
* The macros are clocked ahead of their registers by design (about 60 ps at
  SS), which the macros' 50 ps input hold asks for; setup into the macros and
  the read data's hold keep 459 and 137 ps at SS in the trial.
* The ECO and the mend keep every untouched net's wires, which needs the
  wires extracted in a session of their own before the repair (an extraction
  in the same session dropped the router's patches and met 1.66 million
  violations, run full21b), and routes the scan enable's nets again each time
  (DRT-1231 on an SE pin, run full21c). The detailed router still passes over
  the whole design (the ECO's routing took 7:39 in run full21b).
* The mend judges hold on the ECO's extraction: in run full21b it read
  +5.2 ps at FF where sign-off read -1.9 ps at scan_in[3] into an SI pin.
* The four-state run's desc_ready first rises at cycle 73 on the routed
  netlist and at cycle 13 on the RTL (both known); the ring-to-core copy in
  the zero-delay netlist simulation is thought to be the cause and was not
  looked into.
* Small procedures (a net's driver, a corner's Liberty, a stage's loading)
  repeat across scripts; the duplicates tool lists 8 such pairs against
  release 2.0.
* The architecture and the review count release 2.0's hold buffers as 1,763
  + 150; the tree stage's repair inserted 1,763 and the ECO's 349 (its log
  line counts only those after its repair restarted), 2,112 in all.
* The locked top-level bench samples its inputs 20 ps before a clk_core
  edge. At one intermediate solver schedule (P = 344), +test=ring_update
  failed when rst_core_n fell inside that window and the bench's reset model
  ran a cycle behind the RTL; the final schedule passes, but a latency change
  can meet the same race.
* pred_ready is still not captured straight into a register: it selects the
  output FIFO's port register load and its read count (about 27 loads).
* Only one block of the top-level vectors saturates (edges block 2, repeated
  at lambda 0 in edges_l0). The solver's unit bench adds a block in which only
  the last converted coefficient clamps, built by model/solver_clamp_case.py,
  which the top-level vectors, locked by content, do not hold.
* The block's own timing follows an output's load: scan_out[6] at SS
  arrives at 580.0 ps with 0 fF, 600.8 ps with the SDC's 5 fF and 660.4 ps
  with 20 fF on release 1.1's routed database (scripts/load_sweep.tcl,
  parasitics of run full11). A load changed after the timer has updated is
  timed with the load before it until the parasitics are read again (5 fF
  then 10 fF both read 600.8 ps), which is how an earlier session saw the
  same arrival for every load and how the earlier entry here came about. The
  SDC sets its loads before its first timing query, so the views and the
  block's own timing take the 5 fF; the views' sessions now read the
  parasitics again after the SDC all the same.
* The trial's cause of a failing path is the first rule that fits (port,
  macro pin, adverse skew larger than the miss, 40% or more of the delay in
  wires and repeaters, else logic depth), so a path with two causes counts
  under the first.
* Release 1.1's own weaknesses (the patch stage's rerouted nets and its
  run time, the displaced decaps) stand in runs/full11.rst.
* The select-term mutant check takes about 16 minutes and is not part of
  `make test`; sign-off's faults check plants the removed term instead.
* scripts/bench_netlist.sh runs the netlist with zero-delay cell models from
  the kit's typical Liberty functions and with scan held at 0.
* The solver's and the filter's datapath registers (operands, partial
  products, coefficient sets) are not reset; control, flags and every
  handshake are.
* The tree step buffers each clock port on a new net, which leaves the port's
  name on the tree's net; flow/eco_extract.tcl renames the two nets ahead of the ECO. A database
  taken before the ECO has the wrong names in its netlist.
* The proof harness of mutant 98 holds a hand copy of the top's chroma route
  statements rather than reading them from the RTL.
* The cut platform's extraction rules give 4% more wire capacitance than the
  kit's (run full4's layout: 52.9 against 50.9 pF). Sign-off, the views and,
  from commit f5429ca on, the ECO read the kit's rules; the flow's own final
  report reads the cut copy.
* The timing models lump each port wire into the pin's capacitance. In the
  views' top-level session (run full10) the models give up to 9.6 ps more
  hold slack than the flat block at a register that captures an output on a
  long wire (scan_out[6] at FF), and 4.9 ps more at an input (desc_data[5]
  at FF). The session reports these differences and does not judge them; the
  integration notes tell the integrator to allow them or time those ports
  flat.
* The flat run of the top-level session works round two behaviours of
  OpenSTA's read of a block's SPEF under an instance: the port nets lose
  their wire and the coupling capacitors on the port node. It writes the top's
  nets as near-zero resistors and grounds those capacitors in a copy, and it
  checks that every port net then carries the block's total capacitance.
* The abstract's pin clearings use the layer's plain minimum spacing, not the
  wide-metal or end-of-line spacing, and the via layers are not obstructed.
* Three mutants survive the bench: each is equivalent at the ports, proved by
  `make mutant-proofs` (two unbounded, one over a block from any start with no
  luma read in flight, with an argument from block to block that is not
  proved).
* One bench step applies a one-edge core reset, shorter than the specified
  minimum of 8 cycles, to expose a mutant; it checks more than the
  specification promises.
