# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, with about 56,600 placed cells
and eight SRAM macros.

**Release 2.0, the 950 MHz grade, is in progress and not declared.** This
checkout builds it: release 1.1's function with clk_core at 1.052 ns
(950.6 MHz), meant for the same slot, outline, pins and abstract. In its
first full run, full20a, 26 sign-off checks pass and three fail: setup
misses by 7.7 ps at SS and hold by 1.0 ps at FF, port skew reads 58.0 ps
against the grade's 52.6 ps, and the crossing check refuses the reset
synchronizer's copies of its second stage; its pins also moved against
release 1.1's (see Status). Release 1.1 stays the product until release 2.0
is declared.

**Release 1.1** (a saturated block predicts from the default set) is declared
on commit 3888940 and run full11, as a functional ECO on release 1.0.1's
routed database: SIGNOFF PASS with 30 checks and every own check, and
`signoff run --release` SIGNOFF PASS with 31 (runs/full11.rst). **Release
1.0.1** (release 1.0's layout with new hand-off views) is declared on run
full10 (commit 311cbbf), and **release 1.0** on run full9 (commit e40edb0).
Releases 1.0.1 and 1.1 sign from commit 7803d00, the last commit before the
grade's changes, by that commit's commands: `make signoff` for release 1.1
and `make signoff RELEASE=1.0.1` for release 1.0.1. Commits before 7803d00
now fail the lock's comparison of the top-level bench, which changed since
they were made.

![Routed layout, run full20a](doc/layout.png)

The picture is the routed database of run full20a (runs/full20a.rst): the
six template SRAMs and the two matrix register files along the north edge,
the M7 supply straps running north to south every 5.4 um, and the cells below
and beside the macros.

## Targets and results

The grade's own targets stand beside the specification's limits, which stay
the bars of sign-off (1.176 ns is a ceiling on clk_core's period). Release
1.1's figures come from run full11a (release 1.1's routed database, built on
the base from an empty build folder) and run full11, which signs the same
database; rows that name run full9 are figures of the layout that release 1.1
inherits and that its patch does not change (runs/full9.rst, runs/full11.rst).
Release 2.0's figures come from run full20a, `make signoff THREADS=8` on a
clone of commit 1a9f9c0 (release 2.0's RTL and the trunk tree, without the
spare cells), described in runs/full20a.rst.

| target | limit (grade target) | release 1.1 | release 2.0, run full20a |
|---|---|---|---|
| clk_core period | at most 1.176 ns (grade: 1.0526 ns) | 1.176 ns | 1.052 ns |
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles (full11a) | 745 cycles |
| solver latency | at most 720 cycles | 304 cycles (full11a) | 358 cycles |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 56,603 placed (full11a) | 14 lanes, 56,979 placed |
| outline | 4:1, long edges north and south; die at most 25,722 um2 | 320.76 x 80.19 um die, core 316.44 x 75.87 um | the same |
| utilization | 52% at the start | 52.2% at the floorplan, 53.5% routed (full9) | 53.9% routed |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +10.7 ps at SS (full11a) | -7.7 ps at SS (missed: u_filter.s2_set[10] to s3_row1, 2 endpoints); +163.4 ps at TT, +213.4 ps at FF |
| hold, func and shift | slack at least 0 at SS, TT, FF | +3.1 ps at FF (full11a) | -1.0 ps at FF (missed: u_sched.luma_own_s1[3] to u_luma3 we_in); +2.4 ps at TT, +6.1 ps at SS |
| port skew | 5% of the period (grade: 52.6 ps) | 55.7 ps (full11a) | 58.0 ps at SS (missed: sample_ready_q 58 ps before the mean; 3 of 133 over), 41.5 ps at TT, 31.2 ps at FF |
| clock-pin slew (sign-off) | 60 ps at TT | 26.5 ps (full9) | 46.4 ps |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 54.6 / 51.9 / 53.3 ps at SS / TT / FF (full11a) | FAIL: 74.3 ps at SS on the input of the ECO's split buffer eco_clock_09733 (2 pins over); 50.6 ps at TT, 51.8 ps at FF |
| clock insertion (reported) | none | clk_core mean 369.5 ps at SS, 302 to 456 ps (full11a) | clk_core mean 640.3 ps at SS, 478.8 ps at TT, 386.6 ps at FF; clock skew 128.6 ps |
| slew on data pins | Liberty's 320 ps at SS | 242.8 ps (full11a) | 254.7 ps |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.02% VDD, 2.00% VSS (full11a) | 2.16% VDD (15.1 mV), 2.24% VSS (15.7 mV); the what-if with the estimates at 950/850 not run |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,881 stock markers), LVS PASS (full11a) | 0 router markers, 0 DRC (22,390 stock markers), LVS PASS |
| RTL against netlist, equivalence | proved equal | PASS (full11a) | PASS (equiv and rtl) |
| crossings | pass | PASS (full9) | FAIL: the reset synchronizer's first stage feeds four second-stage copies |
| power | reported | 60.3 mW, 44.9 mW in the macros (full11a) | 66.0 mW, 47.6 mW in the macros |
| signal layers | M1 to M7, nothing on V7 or above | PASS (full9, own checks) | PASS (own check) |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% (full9) | 23.3% |
| SLVT share | at most 28% of cells | 8.1% (full11a) | 7.7% of 56,794 cells |
| scan chains | at most 500 flip-flops; at most 7,500 on clk_core (grade) | 16 chains, at most 450 (full9) | 15 chains of at most 462 on clk_core (6,936), 159 on clk_ring; shift simulation PASS |
| four-state reset (own check) | no unknown control output after reset | PASS (full9) | FAIL on the routed netlist: pred_valid unknown in 2,710 cycles, no prediction (PASS on the RTL) |
| spare cells | about 1% of the cells, every cell within about 40 um of an island (grade) | none | not in run full20a (see Status) |
| hand-off views | models optimistic by at most 1 ps; LEF and pin table equal to release 1.1's (grade) | PASS (full11a) | compare_views PASS; LEF and pin table differ from release 1.1's (76 pins moved along their edges) |
| CI | at most 180 minutes, aim 20 | 20.2 minutes (commit d81f01f) | 27.8 minutes on commit b366c67, beside a flow run |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (full11) | SIGNOFF FAIL, 26 passed; failed slack, clocks (port skew), crossings |

## Status

Closed for release 2.0: the timing trial at the grade's period
(runs/trial20.rst: release 1.1's RTL synthesized and placed at 1.052 ns
meets at placement and misses by 17.5 ps after the tree, while release 1.1's
routed layout misses by 113.3 ps on 376 endpoints in groups T1 to T9); the
RTL change for each group with its latencies (Hermon-CCP specification,
Changes by release: P 304 to 358 cycles, block interval 745); the solver's
unit case in which only the last converted coefficient clamps, on the RTL of
both select terms, with a mutant that it kills; the locked bench, unit
benches, model, four-state reset, mutant proofs and sign-off's function group
(coverage and mutants) on release 2.0's RTL; `make select-mutants` (all four
killed); the review rows R13 to R19; the trunk tree (runs/clock_trunk.rst).
Placed timing of release 2.0's RTL at SS (ideal clocks) is +59.6 ps, and
+11.7 ps after the tree and its repair, so the RTL is frozen at commit
1a9f9c0; later RTL changes need a reason from a report, a review or a failing
test.

Open for release 2.0 (run full20a, runs/full20a.rst): setup at SS
(-7.7 ps, the filter's set copies to its third stage) and hold at FF
(-1.0 ps, a luma bank's write enable), for a second timing ECO round on the
routed database; port skew at SS (58.0 ps, the unpack stage's sample_ready
register 58 ps early) for the tree's balance; the crossing check on the
reset copies (review row R13), which needs another form of the flags'
reset; release 1.1's pin positions and order, which the flow's pin placer
did not keep (76 of 166 pins moved along their edges), so the LEF and pin
table are not yet equal to release 1.1's; the spare cells, which the flow
inserts from commit 1e4cd0c but which are not in run full20a; the own
clock-network slew check (74.3 ps at SS on the input of a clock buffer that
the timing ECO's split placed, limit 60 ps); the four-state reset run on the
routed netlist, in which pred_valid stays unknown after reset (the RTL
passes, so a register that feeds the new output FIFO's valid without a reset
is the first suspect); the IR what-if with the macro estimates scaled by 950/850; and
the ECO's clock split and the 45 um wire cut, kept for now. The mean clock
insertion rose to 640.3 ps at SS (369.5 ps in release 1.1), since every
register waits for the latest group.

RTL freeze of the design: the RTL was frozen at commit fa887b8, with LANES =
14, a die of 320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting
utilization of 52.2%; release 1.1 added one term to the solver's hand-over
select, and release 2.0's pipeline changes are frozen at commit 1a9f9c0.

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
| `make cts`, `make route` | the trunk tree with its repair, and routing |
| `make final` | the routed database after the timing ECO and the clock-buffer swap, and the GDS |
| `make views` | hand-off views under build/views/2.0, one tool session a corner, side by side: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, their comparison with the routed block, and the top-level session at FF and SS |
| `make own-checks` | the project's checks on the routed design |
| `make signoff` | everything above, the feed-point check, the views, the full `signoff run` with `--record`, the clock-path slew check at every corner and mode, and the own checks |
| `scripts/bench_netlist.sh NETLIST [HERMON_CCP_RELEASE_1_0_1]` | the top-level testbench on a gate netlist |
| `scripts/trial_timing.tcl`, `scripts/trial_table.py` | a database's failing setup endpoints at SS grouped by unit, cause and register pair (commands in runs/trial20.rst) |
| `scripts/load_sweep.tcl` | one output's arrival against its load, with the parasitics read three ways |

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

* The trunk puts every clk_core register behind the latest group: the mean
  insertion is 640.3 ps at SS in run full20a, against 369.5 ps with release 1.1's
  tree, which costs 5% OCV on a longer uncommon clock path. The balance adds
  BUFx2 chains at the groups' inputs (302 buffers in run full20a), and
  the largest group sets the target.
* The timing ECO still splits clock nets whose worst sink reads over 58 ps on
  its extraction (two in run full20a: a gate clone's net with one far sink and
  one tap-level net); the flow's 45 um wire cut also still runs.
* The reset synchronizer's first stage feeds the four copies of its second
  stage (release 2.0, review row R13), where sign-off's synchronizer scheme
  asks that every stage but the last feed only the next flip-flop.
  Run full20a fails that check (stage 1 feeds u_core_rst_sync.rst[0] to
  rst[3]); the flags need another form of their reset.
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
* The base's timing ECO routes the whole design again after its repair,
  since the router met the old wires as violations when only the touched
  nets were unrouted. It takes about 45 minutes.
* The ECO removes every signal wire and routes again, and the far pins of
  the heaviest nets move from one re-route to the next: net6221 (99 loads)
  read 252.1 ps on the flow's route and 268.7 to 348.6 ps after three ECOs
  (runs full5, full7, full8). The ECO therefore repairs data-pin slew to
  224 ps, 30% under the limit, and run full9 reads 231.5 ps at worst; a
  later re-route may move a pin by more than the ratio seen so far (1.38).
* The swap stage computes its own mean arrival of the port registers, which
  is not sign-off's (it finds 174 of clk_core's against sign-off's 202, and
  reads arrivals without sign-off's derates), so its 40 ps target is set
  below sign-off's 58.8 ps without a derived margin.
* The tree step buffers each clock port on a new net, which leaves the port's
  name on the tree's net; the ECO renames the two nets afterwards. A database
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
