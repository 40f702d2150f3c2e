# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, at 850 MHz, with about 60,000
standard cells after routing and eight SRAM macros.

![Routed layout, run full1](doc/layout.png)

The picture is the routed database of run full1 (runs/full1.rst): the six
template SRAMs and the two matrix register files along the north edge, the
M7 supply straps running north to south every 5.4 um, and the cells below and
beside the macros.

## Targets and results

All figures come from run full1, which is `make signoff` on a clean clone of
commit 0cf866c (RTL of fa887b8), unless a row names another run. The design
is not signed off: the verdict of that run was SIGNOFF FAIL, and every
failing check stands in signoff/pending with its figure.

| target | limit | measured | run |
|---|---|---|---|
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles | full1 (`FIGURE block_cycles`) |
| solver latency | at most 720 cycles | 304 cycles | full1 (`FIGURE solver_cycles`) |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 53,623 cells placed, 57,046 after routing | full1 |
| outline | 4:1, long edges north and south | 320.76 x 80.19 um die, core 316.44 x 75.87 um | full1 |
| utilization | 52% at the start | 52.2% at the floorplan, 53.3% routed (cells and macros) | full1, own checks |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +55.5 ps at SS (worst) | full1 |
| hold, func and shift | slack at least 0 at SS, TT, FF | +6.1 ps at FF (worst) | full1 |
| port skew | 5% of the period (58.8 ps) | 34.4 ps | full1 |
| clock-pin slew | 60 ps at TT | 86.2 ps on 3 pins (open) | full1 |
| clock insertion, skew | reported | clk_core 350 to 452 ps at SS, 186 to 269 ps at FF; clk_ring 205 to 267 ps at SS | full1, own checks |
| slew on data pins | Liberty's 320 ps at SS | 354 ps on 2 pins (open) | full1 |
| static IR drop | 3% a rail, fed at the M7 strap ends | 3.70% VSS, 3.59% VDD, at one register file (open) | full1 |
| routing, DRC, LVS | no violation | 18,534 router markers, 16,240 DRC, 6 shapes missing from the GDS (open, patches lost in the ECO) | full1 |
| RTL against netlist | proved equal | 2,942 of 7,122 registers not proved (open) | full1 |
| equivalence, gate-level bench | pass | PASS | full1 |
| crossings, structure | pass | PASS | full1 |
| power | reported | 60.4 mW, 44.9 mW of it in the macros | full1 |
| signal layers | M1 to M7, nothing on V7 or above | PASS on the routed DEF and GDS | full1, own checks |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% | full1, own checks |
| SLVT share | at most 28% of cells | 7.9% | full1, own checks |
| scan chains | at most 500 flip-flops, one clock each | 16 chains, at most 451; shift simulation PASS on the routed netlist | full1, own checks |
| four-state reset | no unknown control output | PASS on the routed netlist | full1, own checks |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (20 checks pass, the rest pending) | full1 |

## Status

Closed: the specification, the bit-exact reference model and its vectors, the
RTL of every unit at full size, the self-checking testbench (twelve runs, all
passing on the RTL and the routed netlist), coverage over 90% of lines and
branches, the mutant check, the M7 stack cut, the constraints by mode, scan,
the clock trees, the timing ECO stage, setup and hold at every corner and in
both modes, the hand-off views, and `make signoff` from a clean checkout to
its verdict.

Open, each with its row in signoff/pending: the router's patches that the ECO
lost (routing, DRC, LVS; the ECO script is mended but not yet rerun), the
register-by-register comparison with the RTL (array names that synthesis
changes), the static drop at the east register file, three clock pins and two
data pins over their slew limits. The design is one flat level, so flat
timing across a hierarchy does not apply.

RTL freeze: the RTL is frozen at commit fa887b8, with LANES = 14, a die of
320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting utilization of
52.2%. Later RTL changes need a reason from a report, a review or a failing
test, written in the commit.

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

* A ring update that arrives within 8 ring cycles of an earlier update, an
  answer to the core's copy request or the announce after a ring reset is
  ignored, and nothing reports it. After a core reset the ring answers at
  once, so an update in that window is lost. Reprogram the ring after any
  core reset; the proper fix is to defer such an update rather than drop it.
* pred_ready is not captured straight into a register: it pops the filter's
  output queue and counts finished blocks in the same cycle.
* The solver's and the filter's datapath registers (operands, partial
  products, coefficient sets) are not reset; control, flags and every
  handshake are.
* The timing ECO routes the whole design again after its repair, since the
  router met the old wires as violations when only the touched nets were
  unrouted. It takes about 40 minutes.
* The feed nets of the macro clock buffers reach across to the macros, and
  their inputs see up to 200 ps of slew at the slow corner. Leaf-buffer inputs
  of the tree see up to about 170 ps. No SDC limits clock-path slew.
* The register-file pair stands against the east core edge, east of the last
  strap pair that can feed its pins, and its pins carry the worst drop.
* One bench step applies a one-edge core reset, shorter than the specified
  minimum of 8 cycles, to expose a mutant; it checks more than the
  specification promises.
