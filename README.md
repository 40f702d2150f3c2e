# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, at 850 MHz, with about 60,000
standard cells after routing and eight SRAM macros.

![Routed layout, run full3](doc/layout.png)

The picture is the routed database of run full3 (runs/full3.rst): the six
template SRAMs and the two matrix register files along the north edge, the
M7 supply straps running north to south every 5.4 um, and the cells below and
beside the macros.

## Targets and results

All figures come from run full3, the best routed database so far, unless a
row names another run. Run full3 is `make signoff` on a clone of commit
b180253, whose stages reused the flow run on the same stage inputs
(runs/full3.rst). The design is not signed off: the verdict of that run was
SIGNOFF FAIL with 21 checks passing, and the two checks that fail on the
design (rtl and electrical) stand in signoff/pending with their figures.

| target | limit | measured | run |
|---|---|---|---|
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles | full3 (`FIGURE block_cycles`) |
| solver latency | at most 720 cycles | 304 cycles | full3 (`FIGURE solver_cycles`) |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 51,306 logic cells, 56,665 placed after routing | full3 |
| outline | 4:1, long edges north and south; die at most 25,722 um2 | 320.76 x 80.19 um die (25,722 um2), core 316.44 x 75.87 um | full3 |
| utilization | 52% at the start | 52.2% at the floorplan, 53.6% routed (cells and macros) | full3 |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +44.2 ps at SS (worst) | full3 |
| hold, func and shift | slack at least 0 at SS, TT, FF | +6.8 ps at FF (worst) | full3 |
| port skew | 5% of the period (58.8 ps) | 29.2 ps | full3 |
| clock-pin slew (sign-off) | 60 ps at TT | 26.1 ps | full3 |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 59.8 ps at SS, 54.0 ps at TT, 54.5 ps at FF; PASS | full3 |
| clock insertion, skew | reported | clk_core 368 ps at SS, 231 ps at FF; skew 103 ps | full3 |
| slew on data pins | Liberty's 320 ps at SS | 330 ps on 2 pins (open; cause found, fix not yet run) | full3 |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.03% VDD (14.2 mV), 2.01% VSS (14.1 mV) | full3 |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,845 markers in stock rules), LVS PASS | full3 |
| netlist structure | no undriven pin, no fighting drivers | PASS | full3 |
| RTL against netlist | proved equal | 672 of 7,107 registers differ, all in the filter (open) | full3 |
| equivalence, gate-level bench | pass | PASS | full3 |
| crossings | pass | PASS | full3 |
| power | reported | 60.4 mW, 44.9 mW of it in the macros | full3 |
| signal layers | M1 to M7, nothing on V7 or above | PASS on the routed DEF and GDS | full3, own checks |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% | full3, own checks |
| SLVT share | at most 28% of cells | 9.3% | full3, own checks |
| scan chains | at most 500 flip-flops, one clock each | 16 chains, at most 452; shift simulation PASS on the routed netlist | full3, own checks |
| four-state reset | no unknown control output | PASS on the routed netlist | full3, own checks |
| hand-off views | every model within 1 ps of the block in setup, hold and insertion | PASS at SS, TT and FF | full3 (`make views`) |
| CI | at most 180 minutes, aim 20 | 23.7 minutes on a clean clone | commit 3ebf354 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (21 checks pass) | full3 |

## Status

Closed: the specification, the bit-exact reference model and its vectors, the
RTL of every unit at full size, the self-checking testbench (twelve runs, all
passing on the RTL and the routed netlist), coverage over 99% of lines and
branches, the mutant check with its three surviving mutants proved
equivalent, the M7 stack cut, the constraints by mode, scan, the clock trees
within the clock-path limit at every corner and mode, the timing ECO stage,
setup and hold at every corner and in both modes, routing, DRC, LVS, the
netlist's structure, the static drop, the hand-off views and their comparison
with the block, and `make signoff` from a clean checkout to its verdict.

Open, each with its row in signoff/pending: the register comparison with the
RTL in the filter (672 registers; two attempts made), and the slew on two data
pins (330 ps against 320 ps), whose cause, the ECO's missing dont-use list, is
mended in the ECO script but not yet through a run. Release 1.0 is not
declared, since the block is not signed off. The design is one flat level, so
flat timing across a hierarchy does not apply.

RTL freeze: the RTL was frozen at commit fa887b8, with LANES = 14, a die of
320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting utilization of
52.2%. Two changes came after it, each with its reason in its commit: the
ring's waiting update (a configuration update inside the guard was dropped
without a trace) and the removal of registers that synthesis proves constant
or equal to another (the rtl check's report).

## Using the repository

You need OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest,
and the `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from the installed flow; `make platform` builds a copy of it with the
stack cut at M7 under build/.

| command | what it does |
|---|---|
| `make test` | the CI checks, side by side with a log each under build/test: model tests and program walk, unit benches, the testbench, the four-state reset simulation, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, `signoff run --early` on the placed database and the floorplan check |
| `make bench` | every run of the top-level testbench |
| `make cases` | regenerates tests/cases from the reference model |
| `make mutant-proofs` | proves the mutants that survive the bench equivalent at the ports |
| `make place` | synthesis, floorplan and placement under build/flow |
| `make final` | clock tree, routing, the timing ECO and GDS |
| `make views` | hand-off views under build/views, one tool session a corner: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, and their comparison with the routed block |
| `make own-checks` | the project's checks on the routed design |
| `make signoff` | everything above, the feed-point check, the views, the full `signoff run` with `--record`, the clock-path slew check at every corner and mode, and the own checks |

The test command is `make test`, and `.ci/run` installs what it needs and runs
it.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; ccp_solver_prog.sv and ccp_recip_rom.sv are generated by model/solver_program.py |
| sim/ | simulation models of the two macros |
| tb/ | top-level testbench and the four-state reset bench |
| tests/ | generated vectors (cases/), unit benches (unit/), planted faults (faults/) |
| model/ | reference model, vector generator, solver program scheduler and walker |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration, floorplan, grid, scan and clock-tree hooks, the stack-cut script |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Notes on the limits

The locked limits give a planned size of 100,000 cells, while the requirements
plan about 50,000 placed cells. The size check only bounds the synthesized
netlist at 1.5 times the planned size, so the difference changes no verdict
here; the lane count was chosen against the requirements' 50,000.

## Known weaknesses

* pred_ready is not captured straight into a register: it pops the filter's
  output queue and counts finished blocks in the same cycle.
* The solver's and the filter's datapath registers (operands, partial
  products, coefficient sets) are not reset; control, flags and every
  handshake are.
* The timing ECO routes the whole design again after its repair, since the
  router met the old wires as violations when only the touched nets were
  unrouted. It takes about 45 minutes.
* The tree builder leaves its last level's nets up to 175 um long; the flow
  cuts clock wires afterwards, which adds a stage to some branches only and
  spreads the register arrivals.
* The clock-path limit holds in run full3 with 0.2 ps to spare at SS (59.8 ps
  on a leaf-buffer input), and the cut that meets it spreads clk_core's
  register arrivals over 103 ps.
* The tree step buffers each clock port on a new net, which leaves the port's
  name on the tree's net; the ECO renames the two nets afterwards. A database
  taken before the ECO has the wrong names in its netlist.
* The integration notes carry run full2's figures. Run full3, the best
  routed database, differs from it in the clock tree (45 um cut) and the ECO.
* The proof harness of mutant 98 holds a hand copy of the top's chroma route
  statements rather than reading them from the RTL.
* The cut platform's extraction rules give 4% more wire capacitance than the
  kit's (run full2's layout: 54.0 against 51.9 pF). Sign-off, the views and,
  from commit f5429ca on, the ECO read the kit's rules; the flow's own final
  report reads the cut copy.
* The Liberty models carry late tables only. A timer that reads them for hold
  takes the late clock-to-output, which is up to 171 ps later than the early
  one on the handshake outputs at SS (run full2). The integration notes give
  the early figures.
* The LEF abstract leaves the east 2.16 um strip of the outline without an
  obstruction, since it covers only the extent of the block's shapes.
* Three mutants survive the bench: each is equivalent at the ports, proved by
  `make mutant-proofs` (two unbounded, one over a block from any start with no
  luma read in flight, with an argument from block to block that is not
  proved).
* One bench step applies a one-edge core reset, shorter than the specified
  minimum of 8 cycles, to expose a mutant; it checks more than the
  specification promises.
