# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, with eight SRAM macros, and
runs clk_core at the 950 MHz grade (1.052 ns).

Release 2.2.1 is release 2.2's layout and views, signed off with shift
constraints that time scan_en: it has every port's budget from each clock, so
setup and hold from scan_en are checked at SS, TT and FF at every scan
flip-flop, clock gate and memory enable. Release 2.2 is a new layout of
release 2.1 in the same slot. The RTL, function, outline, pins, pin order,
abstract and spare cells stay release 2.1's. Every signal port's buffer is
placed beside its pin and fixed before the global placement, clk_core's tree
is aimed at the middle of release 1.1's insertion window on both edges, the
hand-off models carry each output's timing over its load, and the views'
top-level session is a check of `make views`.

![Routed layout](doc/layout.png)

The picture shows run full22a's routed block, which run full22b rebuilt: the
six template SRAMs and the two matrix register files along the north edge, the
M7 supply straps running north to south every 5.4 um, and the cells below and
beside the macros.

## Targets and results

The specification's limits stay the bars of sign-off, and 1.176 ns is a
ceiling on clk_core's period. The grade's and the release's own targets stand
beside them.

Release 2.2.1's figures come from run full22b: `make final THREADS=8` in an
empty build folder on commit cf8d4e4, the commit that release 2.2 signs from,
then `make signoff THREADS=8` in the same folder on commits 227951c, 61f2075
and 9ff7285, whose flow inputs are equal, so make rebuilt only the views,
sign-off and the own checks. The first two read earlier forms of the shift
constraints, whose sign-off failed and stayed open (run record "Release 2.2.1: scan_en timed in the shift mode (full22b)",
runs/full22b.rst). The rebuilt layout gives run full22a's figures: the ECO's
and the mend's slacks, the clock slews, the power and every figure that
sign-off records but the shift mode's path counts are equal. Every target
below is met; the open items are under Known weaknesses.

| target | limit (grade or release target) | release 2.2.1 |
|---|---|---|
| clk_core period | at most 1.176 ns (grade: at most 1.0526 ns) | 1.052 ns |
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles |
| solver latency | at most 720 cycles | 358 cycles |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 54,578 placed |
| outline | 4:1, long edges north and south, die at most 25,722 um2 (release: release 2.1's die and core as committed constants) | 320.76 x 80.19 um die, core 316.44 x 75.87 um, from committed constants (flow/outline.tcl) |
| utilization | 52% at the start | 52.0% at the floorplan, 53.0% routed |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT and FF | +44.0 ps at SS, +204.7 ps at TT, +248.7 ps at FF; shift +759.3 ps at SS |
| hold, func and shift | slack at least 0 at SS, TT and FF | +9.5 ps at FF, +16.4 ps at TT, +26.0 ps at SS |
| scan_en in the shift mode (release) | every port's budget from each clock, setup and hold at least 0 at SS, TT and FF at every load | setup +3,278.0 / +4,032.2 / +4,389.8 ps, hold +43.8 / +37.6 / +15.4 ps at SS / TT / FF, over 7,228 loads (scripts/scan_en_paths.tcl); a budget of 9.9 ns and -0.2 ns fails sign-off's setup and hold |
| port skew | 5% of the period (grade: 52.6 ps, release: at most 30 ps at the tree stage) | 18.1 ps at SS, 16.2 ps at TT, 15.1 ps at FF; tree stage 21.1 ps at SS; shift mode 23.3 ps at SS over the 7,022 registers that scan_en reaches (limit 500 ps) |
| clock-pin slew (sign-off) | 60 ps at TT | 37.9 ps |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 58.7 / 57.4 / 59.9 ps at SS / TT / FF, all at clkbuf_4_11_0_clk_ring/A (clk_ring's tree; see Known weaknesses); clk_core 51.0 / 48.9 / 49.0 ps |
| clock-tree slew at the tree stage (release) | every pin of the tree at most 50 ps at SS | 48.2 ps at SS (clk_leaf_3_2/A) |
| clock nets edited after the tree stage (release) | none | none: the ECO and the mend kept all 598 clock nets as routed |
| clock insertion (reported) | none | clk_core mean 357.4 ps at SS, 279.7 ps at TT, 236.0 ps at FF; clock skew 40.7 ps |
| models' clk_core insertion against release 1.1's (release) | within 15 ps at SS, TT and FF, on the rising and the falling edge | SS -12.9 / -4.5 ps, TT -2.1 / +2.5 ps, FF +3.2 / +6.1 ps (rising / falling) |
| distance from each port's pin to its buffer (release) | at most 10 um at every port as placed and as routed (an input's first cell, an output's last cell, a clock port's first tree cell) | at most 3.6 um as placed and as routed (inputs 2.7 um, outputs 2.5 um on average); clock ports' first cells 2.9 um |
| models' output transition at SS (release) | at most 100 ps at every output at the constraints' 5 fF | at most 40.8 ps (pred_data[14]), mean 34.5 ps |
| top-level session, the models' slack less the flat block's (release) | at most 2 ps optimistic at every port, setup and hold, at SS and FF | at most +0.22 ps at SS (input setup, scan_in[3]) and +0.07 ps at FF; `make views` PASS |
| slew on data pins | Liberty's 320 ps at SS | 224.0 ps |
| hold buffers (release) | at most 500 from the tree's repair, the ECO and the mend | 476 (417 tree, 56 ECO, 3 mend) |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.14% VDD (14.9 mV), 2.19% VSS (15.3 mV) |
| routing, DRC, LVS | no violation, no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,550 stock markers), LVS PASS |
| RTL against netlist, equivalence | proved equal | PASS (equiv and rtl) |
| crossings | pass | PASS |
| power | goal on power_mw at most 65.5 mW (logic at most 17.9 mW) | 63.72 mW, 47.6 mW in the macros, 16.08 mW logic; goal PASS |
| signal layers | M1 to M7, nothing on V7 or above | PASS (own check) |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% (1,170 of 5,012 tracks) |
| SLVT share | at most 28% of cells | 11.6% of 54,361 cells |
| scan chains | at most 500 flip-flops (grade: at most 7,500 on clk_core) | 15 chains of at most 469 on clk_core (7,021), 159 on clk_ring; shift simulation PASS |
| four-state reset (own check) | no unknown control output after reset | PASS on the routed netlist |
| spare cells | about 1% of the cells, every cell within about 40 um of an island (release: release 2.1's spare list) | the same 554 cells at the same places (list equal to doc/spares_release20.csv); every placed cell within 37.6 um of an island |
| hand-off views | models optimistic by at most 1 ps, LEF and pin table equal to release 1.1's | compare_views PASS; compare_abstract PASS: LEF equal line for line, 163 signal pins equal |
| CI | at most 180 minutes, aim 20 | 11.8 minutes (705 s) on commit 63f30e3 (placement 363 s, function group 420 s, early check 76 s) |
| sign-off | SIGNOFF PASS, and SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 checks (lock not applicable in the run's clone); `--release` SIGNOFF PASS, 30 checks, record 17 of 17 items equal (20.6 minutes) |

The RTL was frozen at commit fa887b8, with LANES = 14, a die of
320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting utilization of
52.2%. Release 1.1 added one term to the solver's hand-over select, release
2.0's pipeline changes were frozen at commit 1a9f9c0, and releases 2.1 and
2.2 do not change the RTL.

## Known weaknesses

* scan_en reaches its 7,228 loads through a chain of 24 buffers, each
  driving 11 to 55 loads, 2.6 ns from its port buffer to the last loads at
  SS. The flow leaves scan_en's setup out, so its net was buffered for slew
  and fanout alone. It meets the shift budget with 3.3 ns to spare at SS.
* scan_en's launch from one clock into the other clock's loads is timed as
  an ordinary path at the 10 ns shift period (setup +3,435.3 ps at SS), with
  hold cut between the clocks. The clocks are asynchronous, so one switch of
  scan_en meets both budgets only where the clocks' edges allow it (the
  integration notes, Timing at the block edge). The hand-off models carry
  no scan_en arc.

* clk_ring's tree, which the tree builder builds, came out on release 2.2's
  placement with one BUFx24 (clkbuf_1_1_0_clk_ring) driving eight BUFx24
  about 32 um away. Their inputs read 58.7 ps at SS, 57.4 ps at TT and
  59.9 ps at FF on the routed layout, 0.1 ps inside the own 60 ps check at FF
  (release 2.1: 35.9 ps). Sign-off's clock-pin slew is 37.9 ps at TT. The
  release's 50 ps bar at the tree stage is judged on clk_core's tree, which
  reads 48.2 ps there and 51.0 ps routed (clk_trunk_feed_2/A).
* clk_ring's insertion moved earlier with that tree: mean 150.0 ps rising at
  SS against 185.2 ps in release 1.1 and 187.4 ps in release 2.1. No target
  holds it; the integration notes give it.
* The models' clk_core insertion at SS on the rising edge lies 2.1 ps inside
  the 15 ps window (-12.9 ps against release 1.1). The routed trunk moved
  -23.8 ps against release 2.1 where the tree stage's global routes had
  moved -19.0 ps; the centring was judged at the tree stage.
* The input ports take more hold cells than in release 2.1 (131 against
  109; 476 in all, against 404): each input's buffer at its pin now drives
  the long wire. The sample inputs' setup requirement in the models rose by
  up to 164.8 ps at SS (sample_data[50], to -15.7 ps), inside the port
  budgets that sign-off checks.
* The views' top-level session judges each port at one load, a register's
  data pin; scripts/load_sweep.tcl covered pred_data[0] and scan_out[13] at
  0, 5 and 20 fF on release 2.1's database. The models' output tables stop
  at 50 fF and are extrapolated beyond. The session's top wires carry no
  resistance, and the session does not run at TT. Its input holds read
  pessimistic (-5.24 ps at ring_in at SS), which was not looked into.
* write_timing_model's own clock-to-output table, which the hand-off models
  no longer take, reads up to 15.4 ps slower than the block (scan_out[15]
  5.03%); compare_views notes such a table beyond 5% and judges only one
  that is faster. The first `make signoff` of run full22a failed there before
  that change.
* The port buffers are measured from pin centre to cell centre, Manhattan.
  The 26 descriptor inputs that no cell reads have no buffer and are left
  out of the placement check.
* The repair after the tree runs on placement estimates, with clock wires on
  M5, although the tree is balanced on global routes. The repair on global
  routes stopped on EST-0104 in the tree stage with or without a fresh
  global routing (run full21a). Routed, run full21e's tree came 7.6% earlier
  than its global routes read (382.5 against 414.0 ps at SS), and run
  full22a's 9.5% (357.4 against 395.0 ps).
* The registers' clock arrivals still spread. On run full22a's layout, at SS
  on sign-off's extraction (late arrivals with the derate,
  scripts/tree_stages.tcl), the 7,023 clk_core registers come -25.7 to
  +18.8 ps about their mean of 384.0 ps (run full21e: -24.6 to +14.6 ps
  about 409.3 ps), and sign-off's clock skew reads 40.7 ps (36.1 ps). The balance
  sizes one level after another and cannot trade a smaller mid for a faster
  group driver.
* The macros are clocked ahead of their registers by design (about 60 ps at
  SS), which the macros' 50 ps input hold asks for. In run full22a setup
  into the macros and the read data's hold keep 447.5 and 107.9 ps at SS, and
  hold into the macros keeps 13.5 ps at FF beyond their 50 ps (run full21e:
  454.9, 104.7 and 10.5 ps).
* The ECO and the mend keep every untouched net's wires. This needs the wires
  extracted in a session of their own before the repair (an extraction in
  the same session dropped the router's patches and met 1.66 million
  violations, run full21b), and the scan enable's nets are routed again each
  time (DRT-1231 on an SE pin, run full21c). The router can still stop on
  DRT-1231 at a pin of an untouched net beside the new cells
  (u_filter.s2_double[2][0]/D in runs full21d and full21e; not in run
  full22a, whose ECO and mend routed in one try each). The ECO then
  routes that net again as well and starts the routing again, which doubled
  the ECO's routing time in run full21e. The cause inside the router was not
  found.
* The mend judges hold on the ECO's extraction, which reads input-port paths
  more kindly than sign-off's. In run full21b it read +5.2 ps at FF where
  sign-off read -1.9 ps at scan_in[3]. It now mends port paths under 10 ps
  (others under 2 ps). In run full21e sign-off read +4.5 ps at scan_in[1]
  into an SI that the mend had left alone; in run full22a the worst hold at
  FF is +9.5 ps between two registers, and input ports keep at least 15.4 ps.
* In the four-state run desc_ready first rises at cycle 73 on the routed
  netlist and at cycle 13 on the RTL (both known). The ring-to-core copy in
  the zero-delay netlist simulation is thought to be the cause and was not
  looked into.
* Small procedures (a net's driver, a corner's Liberty, a stage's loading)
  repeat across scripts. The duplicates tool lists 9 such pairs against
  release 2.0.
* The locked top-level bench samples its inputs 20 ps before a clk_core
  edge. At one intermediate solver schedule (P = 344), +test=ring_update
  failed when rst_core_n fell inside that window and the bench's reset model
  ran a cycle behind the RTL. The final schedule passes, but a latency change
  can meet the same race.
* pred_ready is still not captured straight into a register. It selects the
  output FIFO's port register load and its read count (about 27 loads).
* Only one block of the top-level vectors saturates (edges block 2, repeated
  at lambda 0 in edges_l0). The solver's unit bench adds a block in which
  only the last converted coefficient clamps, built by
  model/solver_clamp_case.py, which the top-level vectors, locked by
  content, do not hold.
* The block's own timing follows an output's load. scan_out[6] at SS arrives
  at 580.0 ps with 0 fF, 600.8 ps with the SDC's 5 fF and 660.4 ps with
  20 fF on release 1.1's routed database (scripts/load_sweep.tcl, parasitics
  of run full11). A load changed after the timer has updated is timed with
  the load before it until the parasitics are read again (5 fF then 10 fF
  both read 600.8 ps), which is how an earlier session saw the same arrival
  for every load. The SDC sets its loads before its first timing query, so
  the views and the block's own timing take the 5 fF, and the views'
  sessions read the parasitics again after the SDC all the same.
* The trial's cause of a failing path is the first rule that fits (port,
  macro pin, adverse skew larger than the miss, 40% or more of the delay in
  wires and repeaters, else logic depth), so a path with two causes counts
  under the first.
* The select-term mutant check takes about 16 minutes and is not part of
  `make test`. Sign-off's faults check plants the removed term instead.
* scripts/bench_netlist.sh runs the netlist with zero-delay cell models from
  the kit's typical Liberty functions and with scan held at 0.
* The solver's and the filter's datapath registers (operands, partial
  products, coefficient sets) are not reset. Control, flags and every
  handshake are.
* The tree step buffers each clock port on a new net, which leaves the
  port's name on the tree's net, and flow/eco_extract.tcl renames the two
  nets ahead of the ECO. A database taken before the ECO has the wrong names
  in its netlist.
* The proof harness of mutant 98 holds a hand copy of the top's chroma route
  statements rather than reading them from the RTL.
* The cut platform's extraction rules give 4% more wire capacitance than the
  kit's (run full4's layout: 52.9 against 50.9 pF). Sign-off, the views and,
  from commit f5429ca on, the ECO read the kit's rules. The flow's own final
  report reads the cut copy.
* The timing models lump each port wire into the pin's capacitance. In the
  views' top-level session of run full10 the models gave up to 9.6 ps more
  hold slack than the flat block at a register that captures an output on a
  long wire (scan_out[6] at FF), and 4.9 ps more at an input (desc_data[5]
  at FF). The session now fails above 2 ps (see the targets), and the
  integration notes tell the integrator to allow the difference or time
  those ports flat.
* The flat run of the top-level session works round two behaviours of
  OpenSTA's read of a block's SPEF under an instance: the port nets lose
  their wire and the coupling capacitors on the port node. It writes the
  top's nets as near-zero resistors and grounds those capacitors in a copy,
  and it checks that every port net then carries the block's total
  capacitance.
* The abstract's pin clearings use the layer's plain minimum spacing, not
  the wide-metal or end-of-line spacing, and the via layers are not
  obstructed.
* Three mutants survive the bench. Each is equivalent at the ports, proved
  by `make mutant-proofs` (two unbounded, one over a block from any start
  with no luma read in flight, with an argument from block to block that is
  not proved).
* One bench step applies a one-edge core reset, shorter than the specified
  minimum of 8 cycles, to expose a mutant. It checks more than the
  specification promises.

## Using the repository

You need OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, OpenSTA (`sta`,
for the views' top-level session), Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest, and the `signoff` command,
which is the project's sign-off. The ASAP7 platform is read from the
installed flow, and `make platform` builds a copy of it with the stack cut at
M7 under build/.

| command | what it does |
|---|---|
| `make test` | the CI checks, side by side with a log each under build/test: model tests and program walk, unit benches, the testbench, the four-state reset simulation, the mutant proofs, `signoff run --only lock,design,bench,coverage,mutants`, the flow to placement, `signoff run --early` on the placed database and the floorplan check, which holds each signal port's buffer within 10 um of its pin |
| `make bench` | every run of the top-level testbench |
| `make cases` | regenerates tests/cases from the reference model |
| `make mutant-proofs` | proves the mutants that survive the bench equivalent at the ports |
| `make select-mutants` | the mutants of the hand-over select term, each of which the testbench must fail (about 16 minutes, not in `make test`) |
| `make place` | synthesis, floorplan and placement under build/flow, with every signal port's buffer placed beside its pin and fixed before the global placement |
| `make cts`, `make route` | the tree (trunk, group drivers, mids and leaves, balanced by sizing on global routes) with its repair (hold with the kit's delay cells), and routing |
| `make final` | the routed database after the timing ECO and the hold mend, and the GDS |
| `make views` | hand-off views under build/views/2.2.1, one tool session a corner, side by side: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, their comparison with the routed block, the comparison of the LEF and pin table with release 1.1's (scripts/compare_abstract.py), and the top-level session at FF and SS, which fails when a model is more than 2 ps optimistic against the flat block at any port |
| `make own-checks` | the project's checks on the routed design, among them the flags' direct reset and the floorplan check, which on the routed layout also holds each clock port's first tree cell within 10 um of its pin |
| `scripts/tree_stages.tcl`, `scripts/hold_classes.tcl`, `scripts/power_classes.py` | the clock tree's stages and figures at one corner, the hold buffers by path class, and the workload's power by cell class (commands in the run record "Release 2.0's clock, hold and power breakdown (full20c)") |
| `make signoff` | everything above, the feed-point check, the views, the full `signoff run` with `--record`, the clock-path slew check at every corner and mode, and the own checks |
| `signoff run signoff/hermon_ccp.toml --release --out build/signoff/release` | after `make signoff`, every check again on the same database with nothing allowed to stay open, and the figures compared with those that the run recorded |
| `scripts/bench_netlist.sh NETLIST [HERMON_CCP_RELEASE_1_0_1]` | the top-level testbench on a gate netlist |
| `scripts/trial_timing.tcl`, `scripts/trial_table.py` | a database's failing setup endpoints at SS grouped by unit, cause and register pair (commands in the run record "Trial at the 950 MHz grade") |
| `scripts/load_sweep.tcl` | outputs' arrival and transition against their load, four ways: the block, the model's table, and the top-level session's model and flat runs (run with `sta` on a views folder; commands in the run record "Release 2.1's views: output load in the models") |
| `scripts/port_distances.tcl`, `scripts/port_paths.tcl` | each port's distance from its pin to its first or last cell (PORTS_ODB, PORTS_OUT), and each port class's setup and hold on the placed design with ideal clocks (inside the flow's `run` target) |
| `scripts/buffer_edges.py` | the trunk buffer's rising and falling delays from the kit's tables at each corner |
| `scripts/spare_list.tcl` | the list of spare cells and the map of their islands from a database (SPARE_LIST_ODB, SPARE_LIST_DIR) |
| `signoff run signoff/whatif_macro_power.toml --only power,ir --out build/signoff/whatif` | the static drop with the macro power estimates scaled by 950/850, a what-if and not sign-off |

`make signoff` in an empty build folder runs the whole flow and signs the
release. It takes hours, so it runs outside CI.

The test command is `make test`, and `.ci/run` installs what it needs and
runs it. CI aims at 20 minutes.

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file (ccp_solver_prog.sv and ccp_recip_rom.sv are generated by model/solver_program.py) |
| sim/ | simulation models of the two macros |
| tb/ | top-level testbench and the four-state reset bench |
| tests/ | generated vectors (cases/, with release 1.0.1's predictions, coefficients and flags in cases/release_1_0_1/), unit benches (unit/), planted faults (faults/), mutant proofs, the select-term mutants and the late-clamp mutant (mutants/) |
| model/ | reference model, vector generator, solver program scheduler and walker |
| constraints/ | SDC for the func and shift modes and for the flow |
| flow/ | ORFS configuration, floorplan, grid, port buffer, scan and clock-tree hooks, the stack-cut script |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration, locked limits, feed points and pending items |
| doc/ | specification, interface, design review, integration notes, release history |
| runs/ | run table and run records |

The locked limits give a planned size of 100,000 cells, while the
requirements plan about 50,000 placed cells. The size check only bounds the
synthesized netlist at 1.5 times the planned size, so the difference changes
no verdict here, and the lane count was chosen against the requirements'
50,000. The design is one flat level, so flat timing across a hierarchy does
not apply.

## Earlier releases

Releases 1.0 to 2.2 are listed in the Release history in doc/, each with the
commit that it signs from, the run that made it, what changed, its figures
and the commands that sign it. Release 2.2 signs from commit cf8d4e4,
release 2.1 from commit 7084612 and release 2.0 from commit da0475f, each by
that commit's own `make signoff`. Release 2.2's shift constraints hold
scan_en at 1, so no path from scan_en is timed there.
Releases 1.0.1 and 1.1 sign from commit 7803d00, and commits before it fail
the lock's comparison of the top-level bench, which changed after they were
made.
