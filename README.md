# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, with about 54,400 placed cells
and eight SRAM macros.

**Release 2.1, a new layout of the 950 MHz grade, is declared on run
full21e** (built and signed on commit 5300d11, with runs/signoff.csv as
that run recorded it; runs/full21e.rst) and is the product: release 2.0's
RTL and function with clk_core at 1.052 ns (950.6 MHz) in the same slot, with the same outline,
pins, pin order and abstract, and with clk_core's tree rebuilt to one depth
by the project's own scripts so that the models' clock insertion lies within
25 ps of release 1.1's again, the clock nets kept as routed through the
timing ECO, 404 hold buffers in place of 2,112 and 16.15 mW of logic power in
place of 18.70. `signoff run` gives SIGNOFF PASS with 29 checks at the locked
limits, the grade's goal (period_ns 1.052, at most 1.0526) and the power goal
(power_mw 63.79, at most 65.5), `signoff run --release` SIGNOFF PASS with 30,
and every own check passes. `make signoff` in an empty build folder runs the
whole flow and signs it.

**Release 2.0** (run full20c, commit 2b4deed; runs/full20c.rst) signs from
commit da0475f by that commit's own commands: `make signoff` in an empty build
folder runs its whole flow and signs it.

**Release 1.1** (a saturated block predicts from the default set) is declared
on commit 3888940 and run full11, as a functional ECO on release 1.0.1's
routed database (runs/full11.rst). **Release 1.0.1** (release 1.0's layout
with new hand-off views) is declared on run full10 (commit 311cbbf), and
**release 1.0** on run full9 (commit e40edb0). Releases 1.0.1 and 1.1 sign
from commit 7803d00, the last commit before the grade's changes, by that
commit's commands: `make signoff` for release 1.1 and `make signoff
RELEASE=1.0.1` for release 1.0.1. Commits before 7803d00 now fail the lock's
comparison of the top-level bench, which changed since they were made.

![Routed layout, run full21e](doc/layout.png)

The picture is the routed database of run full21e: the six template SRAMs
and the two matrix register files along the north edge, the M7 supply straps
running north to south every 5.4 um, and the cells below and beside the
macros. runs/pictures/full21e_clock_tree.png shows clk_core's tree after the
tree stage.

## Targets and results

The grade's own targets stand beside the specification's limits, which stay
the bars of sign-off (1.176 ns is a ceiling on clk_core's period). Release
1.1's figures come from run full11a (release 1.1's routed database, built on
the base from an empty build folder) and run full11, which signs the same
database; rows that name run full9 are figures of the layout that release 1.1
inherits. Release 2.0's figures come from run full20c, `make signoff
THREADS=8` from an empty build folder (commits ad51d54 to 2b4deed, with equal
inputs for every stage that was not built again; runs/full20c.rst). Release
2.1's come from run full21e: `make place THREADS=8` in an empty build folder
on commit 53e8b80 and `make signoff THREADS=8` in the same folder on commit
5300d11, whose synthesis, floorplan and placement inputs are equal
(runs/full21e.rst).

| target | limit (grade target) | release 1.1 | release 2.0, run full20c | release 2.1, run full21e |
|---|---|---|---|---|
| clk_core period | at most 1.176 ns (grade: 1.0526 ns) | 1.176 ns | 1.052 ns | 1.052 ns |
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles (full11a) | 745 cycles | 745 cycles |
| solver latency | at most 720 cycles | 304 cycles (full11a) | 358 cycles | 358 cycles |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 56,603 placed (full11a) | 14 lanes, 56,577 placed | 14 lanes, 54,385 placed |
| outline | 4:1, long edges north and south; die at most 25,722 um2 | 320.76 x 80.19 um die, core 316.44 x 75.87 um | the same | the same, from committed constants (flow/outline.tcl) |
| utilization | 52% at the start | 52.2% at the floorplan, 53.5% routed (full9) | 52.0% at the floorplan, 54.0% routed | 52.0% at the floorplan, 52.9% routed |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +10.7 ps at SS (full11a) | +28.6 ps at SS, +168.9 ps at TT, +212.1 ps at FF | +16.1 ps at SS, +184.1 ps at TT, +232.8 ps at FF |
| hold, func and shift | slack at least 0 at SS, TT, FF | +3.1 ps at FF (full11a) | +2.7 ps at FF, +6.1 ps at TT, +10.2 ps at SS | +4.5 ps at FF, +17.3 ps at TT, +25.5 ps at SS |
| port skew | 5% of the period (grade: 52.6 ps) | 55.7 ps (full11a) | 19.0 ps at SS, 15.6 ps at TT, 14.0 ps at FF | 13.2 ps at SS, 11.1 ps at TT, 12.1 ps at FF |
| clock-pin slew (sign-off) | 60 ps at TT | 26.5 ps (full9) | 35.6 ps | 35.5 ps |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 54.6 / 51.9 / 53.3 ps at SS / TT / FF (full11a) | 55.2 / 49.8 / 49.7 ps at SS / TT / FF | 45.6 / 43.7 / 44.0 ps at SS / TT / FF, the tree as built |
| clock insertion (reported) | none | clk_core mean 369.5 ps at SS, 302 to 456 ps (full11a) | clk_core mean 571.2 ps at SS, 428.6 ps at TT, 347.5 ps at FF; clock skew 122.3 ps | clk_core mean 381.2 ps at SS, 294.9 ps at TT, 245.5 ps at FF; clock skew 36.1 ps; the models within 25 ps of release 1.1's at every corner |
| slew on data pins | Liberty's 320 ps at SS | 242.8 ps (full11a) | 235.0 ps | 246.9 ps |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.02% VDD, 2.00% VSS (full11a) | 2.18% VDD (15.2 mV), 2.23% VSS (15.6 mV); as a what-if with the macro estimates scaled by 950/850 (signoff/whatif_macro_power.toml, not sign-off), 2.23% VDD (15.6 mV) and 2.28% VSS (16.0 mV) at 68.8 mW | 2.16% VDD (15.1 mV), 2.20% VSS (15.4 mV); the what-if was not run on this layout |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,881 stock markers), LVS PASS (full11a) | 0 router markers, 0 DRC (21,524 stock markers), LVS PASS | 0 router markers, 0 DRC (21,556 stock markers), LVS PASS |
| RTL against netlist, equivalence | proved equal | PASS (full11a) | PASS (equiv and rtl) | PASS (equiv and rtl) |
| crossings | pass | PASS (full9) | PASS | PASS |
| power | reported | 60.3 mW, 44.9 mW in the macros (full11a) | 66.3 mW, 47.6 mW in the macros | 63.79 mW, 47.6 mW in the macros (goal: at most 65.5 mW) |
| signal layers | M1 to M7, nothing on V7 or above | PASS (full9, own checks) | PASS (own check) | PASS (own check) |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% (full9) | 23.3% (1,170 of 5,012 tracks) | 23.3% (1,170 of 5,012 tracks) |
| SLVT share | at most 28% of cells | 8.1% (full11a) | 11.4% of 56,360 cells | 11.6% of 54,168 cells |
| scan chains | at most 500 flip-flops; at most 7,500 on clk_core (grade) | 16 chains, at most 450 (full9) | 15 chains of at most 469 on clk_core (7,021 with 98 spare flip-flops), 159 on clk_ring; shift simulation PASS | 15 chains of at most 469 on clk_core (7,021), 159 on clk_ring; shift simulation PASS |
| four-state reset (own check) | no unknown control output after reset | PASS (full9) | PASS on the routed netlist: 256 predictions, no unknown control output in 3,500 cycles (and on the RTL) | PASS on the routed netlist: 256 predictions with known data, no unknown control output in 3,500 cycles |
| spare cells | about 1% of the cells, every cell within about 40 um of an island (grade) | none | 554 cells in 16 islands (1.00%), every row site within 37.9 um of an island | the same 554 cells at the same places; every placed cell within 37.6 um of an island |
| hand-off views | models optimistic by at most 1 ps; LEF and pin table equal to release 1.1's (grade) | PASS (full11a) | compare_views PASS; compare_abstract PASS: LEF equal line for line, 163 signal pins equal | compare_views PASS; compare_abstract PASS: LEF equal line for line, 163 signal pins equal |
| CI | at most 180 minutes, aim 20 | 20.2 minutes (commit d81f01f) | 26.8 minutes on commit 4359acd, beside two flow runs (placement 920 s after the floorplan at 512 s) | 13.8 minutes (830 s) on commit 7b5b1eb, beside run full21e's flow (placement 466 s, function group 458 s, early check 86 s) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (full11) | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks; `--release` SIGNOFF PASS, 30 checks |

## Status

Release 2.1's targets and run full21e's figures (flow of commit 5300d11;
the record, this README and the integration notes were written after the
run, on the same flow). Run full21b (runs/full21b.rst) is the first routed
trial of the tree, on a reused placement, and release 2.0's figures are run
full20c's (runs/breakdown20c.rst).

| target | release 2.0 (full20c) | release 2.1 target | trial full21b | release 2.1, run full21e | state |
|---|---|---|---|---|---|
| models' clk_core latency against release 1.1's (scripts/compare_releases.py, largest of the "mean" rows) | +219.0 / +153.6 / +117.6 ps at SS / TT / FF | within 25 ps at each corner | -52.0 / -30.5 / -23.6 ps | +24.7 / +18.2 / +14.9 ps (falling edge; rising +11.0 / +13.0 / +12.7 ps) | met, 0.3 ps to spare at SS |
| port skew | 19.0 / 15.6 / 14.0 ps | at most 52.6 ps in sign-off; tree stage within 30 ps at SS | 19.9 ps; +21.7 ps at the tree stage | 13.2 / 11.1 / 12.1 ps; +8.6 ps at the tree stage | met |
| clock-pin slew | own check 55.2 ps at SS with the wire cut and two splits | own 60 ps check met by the tree as built; tree stage at most 50 ps at SS | own 74.2 ps at SS | own 45.6 / 43.7 / 44.0 ps; every clk_core pin at most 47.6 ps at SS at the tree stage | met |
| clock nets edited after the tree stage | 45 um cut, 2 splits, swap stage | none | none | none: the ECO and the mend kept all 637 clock nets as routed | met |
| logic power at TT (power_mw less the macros' 47.6 mW) | 18.70 mW | at most 17.9 mW; goal on power_mw at most 65.5 | 15.76 mW | 16.15 mW (63.79 mW); the goal passes in sign-off | met |
| hold buffers | 2,112 (1,763 + 349) | at most 500 | 555 | 404 (347 tree, 56 ECO, 1 mend) | met |
| hold at FF in sign-off | +2.7 ps | at least 0 | -1.9 ps | +4.5 ps (scan_in[1] into an SI) | met |
| outline | from the synthesized area | frozen constants | frozen constants | 320.76 x 80.19 um die, 316.44 x 75.87 um core from flow/outline.tcl | met |

Closed for release 2.1: the breakdown of release 2.0's tree, hold buffers
and power (runs/breakdown20c.rst); the tree rebuilt to one depth
(flow/clock_trunk.tcl, flow/clock_groups.tcl, flow/clock_balance.tcl: a
BUFx24 trunk with a stage at least every 40 um and a driver for each tap, a
driver, mids and leaves below each group's cell, the macros' leaves on a
BUFx24 beside their tap, ahead of their registers by design, the balance by
sizing with no chain, no pad at the root); the hold repairs with the kit's
HB delay cells (flow/delay_cells.tcl); the tree stage timed and balanced on
global routes, with every clock pin's slew listed (scripts/tree_stages.tcl;
the trials in runs/tree21.rst); no wire cut, no clock split, no port-register
buffer and no swap stage; the ECO and the mend route only the nets that they
change (and the scan enable's, and the net of any pin that the router finds
without access point), in one shared block (flow/eco_route.tcl), and stop if
a clock net is among them; the outline as constants; the flags' direct reset
checked on the routed database (scripts/check_reset_flags.tcl, in `make
own-checks`); pred_data judged in the four-state run; pins placed in the
floorplan and the chains stitched after the global placement; the power goal
in the sign-off configuration; the integration notes' Changes in release
2.1; CI at 13.8 minutes (commit 7b5b1eb); review rows R20 to R24 in the design review, each
with the run that holds it; run full21e signed off with `--release`.

Open after release 2.1: the output ports' buffers stand far from their pins
(100.6 um on average against 48.4 um in release 2.0), so the models' output
transitions are about twice release 2.0's (at most 401.6 ps at SS against
241.8 ps) and their output hold up to 21.5 ps optimistic at the top; the
next layout puts each output buffer beside its pin after the global
placement. The falling edge's insertion at SS sits 0.3 ps inside the 25 ps
window.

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

Release 2.0's own open items, which release 2.1 closed: the mean clock
insertion of 571.2 ps at SS (every register waited for the latest group; now
381.2 ps), the flow's 45 um wire cut and the ECO's clock split (now none),
and CI at about 27 minutes.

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
| `make cts`, `make route` | the tree (trunk, group drivers, mids and leaves, balanced by sizing on global routes) with its repair (hold with the kit's delay cells), and routing |
| `make final` | the routed database after the timing ECO and the hold mend, and the GDS |
| `make views` | hand-off views under build/views/2.1, one tool session a corner, side by side: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, their comparison with the routed block, the comparison of the LEF and pin table with release 1.1's (scripts/compare_abstract.py), and the top-level session at FF and SS |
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

* The output ports' buffers stand far from their pins in release 2.1's
  layout (100.6 um on average, 271.3 um at scan_out[14], against 48.4 um in
  release 2.0): with the pins placed in the floorplan, the one global
  placement pulls each buffer to its logic. The models' output transitions
  reach 401.6 ps at SS (scan_out[9]; 241.8 ps in release 2.0), and the
  views' top-level session finds the models' output hold up to 21.5 ps
  optimistic at SS (scan_out[13]). Sign-off's electrical check, at its own
  5 fF port load, passes at 246.9 ps. Found after run full21e's views; a new
  layout is needed to fix it.
* The models' clk_core insertion at SS on the falling edge is 24.7 ps later
  than release 1.1's, 0.3 ps inside the release's window: the BUFx24 trunk
  delays the falling edge more than the rising one (rising +11.0 ps).
* The repair after the tree runs on placement estimates, with clock wires on
  M5, although the tree is balanced on global routes: the repair on global
  routes stopped on EST-0104 in the tree stage with or without a fresh global
  routing (run full21a). Routed, run full21e's tree came 7.6% earlier than
  its global routes read (382.5 against 414.0 ps at SS).
* The registers' clock arrivals still spread: on run full21e's layout, at SS
  on sign-off's extraction (late arrivals with the derate,
  scripts/tree_stages.tcl), the 7,023 clk_core registers come -24.6 to
  +14.6 ps about their mean of 409.3 ps, up to 20.5 ps inside one group
  (u_cg_s3.u_icg_5_0); sign-off's clock skew reads 36.1 ps. The balance
  sizes one level after another and cannot trade a smaller mid for a faster
  group driver.
* The macros are clocked ahead of their registers by design (about 60 ps at
  SS), which the macros' 50 ps input hold asks for; setup into the macros and
  the read data's hold keep 454.9 and 104.7 ps at SS in run full21e, and hold
  into the macros 10.5 ps at FF beyond their 50 ps.
* The ECO and the mend keep every untouched net's wires, which needs the
  wires extracted in a session of their own before the repair (an extraction
  in the same session dropped the router's patches and met 1.66 million
  violations, run full21b), and routes the scan enable's nets again each time
  (DRT-1231 on an SE pin, run full21c). The router can still stop on DRT-1231
  at a pin of an untouched net beside the new cells (u_filter.s2_double[2][0]/D
  in runs full21d and full21e); the ECO then routes that net again as well
  and starts the routing again, which doubled the ECO's routing time in run
  full21e. The cause inside the router was not found.
* The mend judges hold on the ECO's extraction, which reads input-port paths
  more kindly than sign-off's: in run full21b it read +5.2 ps at FF where
  sign-off read -1.9 ps at scan_in[3]; it now mends port paths under 10 ps
  (others under 2 ps), and in run full21e sign-off read +4.5 ps at scan_in[1]
  into an SI that the mend had left alone.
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
