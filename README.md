# Hermon-CCP

Hermon-CCP is the convolutional cross-component chroma predictor of one video
decoder pipe. For each 10-bit 4:2:0 chroma block of up to 16x16 it fits a
seven-tap filter to the reconstructed neighbours by least squares, with a
fixed-point LDL solver, and applies it to the collocated luma. It is one flat
block on ASAP7 with the metal stack cut at M7, at 850 MHz, with 56,603
placed cells after routing (run full11) and eight SRAM macros.

**Release 1.1** changes the function for one kind of block: a block whose
coefficient clamp acts now predicts from the default set for both components,
as a block with a failed pivot does, since a clamped set is no fit of the
template (Hermon-CCP specification, Changes by release). It is built as a
functional ECO on release 1.0.1's routed database: the patch
eco/release_1_1.eco replaces the AOI21 of the solver's hand-over select with
the AND3 and NOR2 that synthesis of the new RTL gives, places them in the
free sites nearest their pins with every other cell locked, and routes again
the nets whose pins changed, the 165 scan-enable nets and the 42 nets that the
router's repair moved, all listed (eco/). Run full11a, `make signoff
THREADS=8` on a clean clone of commit 1da1f55 from an empty build folder,
rebuilt release 1.0.1 from its RTL byte for byte as run full10's database,
applied the patch, built release 1.1's views and signed it off with one
failure, an exception list that named fill cells; run full11, the same
command on commit 3888940 with that build, gives SIGNOFF PASS with 30 checks
and every own check, and `signoff run --release` gives SIGNOFF PASS with 31 checks on the same
database (runs/full11.rst). Release 1.1 is declared on commit 3888940 and run
full11; later commits move the benches' release selection into one include
and change records and documents only.

**Release 1.0.1** is release 1.0's layout with new hand-off views, built and
signed off in run full10: `make signoff` on a clean clone of commit 311cbbf,
on the routed database of release 1.0, rebuilds the views inside it, and
gives SIGNOFF PASS with every figure as run full9 recorded it, and `signoff
run --release` on the same database gives SIGNOFF PASS with 30 checks
(runs/full10.rst). Each corner has a late and an early timing model under
the sign-off derates, with setup by input transition, and the abstract
obstructs the whole outline but the pins. This checkout still builds and
signs it: `make signoff RELEASE=1.0.1` (run full11-base, on the base that run
full11a built) gives SIGNOFF PASS with 30 checks and every own check, with
every sign-off figure as run full10 recorded it.

**Release 1.0** is the design of commit e40edb0 as routed and signed off in
run full9: `make signoff` passes on a clean clone of that commit (SIGNOFF
PASS with 29 checks, and every own check), and `signoff run
signoff/hermon_ccp.toml --release` on the same database gives SIGNOFF PASS
with 30 checks (runs/full9.rst). Its views left the sign-off derates out of
the timing models, had no early clock-to-output and left the east 2.16 um of
the outline unobstructed in the abstract; use release 1.0.1's.

![Routed layout, run full9](doc/layout.png)

The picture is the routed database of run full9 (runs/full9.rst): the six
template SRAMs and the two matrix register files along the north edge, the
M7 supply straps running north to south every 5.4 um, and the cells below and
beside the macros.

## Targets and results

Release 1.1's figures come from run full11a (release 1.1's routed database,
built on the base from an empty build folder) and run full11, which signs the
same database; rows that name run full9 or full10 are figures of the layout
that release 1.1 inherits and that the patch does not change, and run full11a
gave each of them again unless the row says otherwise. The run record
runs/full11.rst sets every headline figure of run full10 beside release 1.1's.
Run full9 is `make signoff THREADS=8` on a clean clone of commit e40edb0, on
the placement, clock tree and routing of run full4; run full10 signed the same
layout with new views (runs/full9.rst, runs/full10.rst).

| target | limit | measured | run |
|---|---|---|---|
| block throughput, 16x16 | at most 800 cycles a block | 745 cycles | full11a (`FIGURE block_cycles`) |
| solver latency | at most 720 cycles | 304 cycles | full11a (`FIGURE solver_cycles`) |
| lane count | 14 to 21, placed count nearest 50,000 | 14 lanes, 56,603 placed after routing (56,602 in release 1.0.1) | full11a |
| outline | 4:1, long edges north and south; die at most 25,722 um2 | 320.76 x 80.19 um die (25,722 um2), core 316.44 x 75.87 um | full9 |
| utilization | 52% at the start | 52.2% at the floorplan, 53.5% routed (cells and macros) | full9 |
| setup, 5% OCV, func and shift | slack at least 0 at SS, TT, FF | +10.7 ps at SS (worst; +10.0 in release 1.0.1) | full11a |
| hold, func and shift | slack at least 0 at SS, TT, FF | +3.1 ps at FF (worst; +3.2 in release 1.0.1) | full11a |
| port skew | 5% of the period (58.8 ps) | 55.7 ps | full11a |
| clock-pin slew (sign-off) | 60 ps at TT | 26.5 ps | full9 |
| clock-network slew (own check) | 60 ps at every corner and mode, every pin of the tree | 54.6 ps at SS, 51.9 ps at TT, 53.3 ps at FF | full11a |
| clock insertion, skew | reported | clk_core mean 369.5 ps at SS, 232.3 ps at FF; skew 85.3 ps | full9 |
| slew on data pins | Liberty's 320 ps at SS | 242.8 ps, an SE pin of a rerouted scan-enable net (231.5 ps in release 1.0.1) | full11a |
| static IR drop | 3% a rail, fed at the M7 strap ends | 2.02% VDD (14.2 mV), 2.00% VSS (14.0 mV) | full11a |
| routing, DRC, LVS | no violation; no DRC class beyond a stock block's | 0 router markers, 0 DRC (21,881 markers in stock rules), LVS PASS | full11a |
| netlist structure | no undriven pin, no fighting drivers | PASS | full9 |
| RTL against netlist | proved equal | PASS, every register (release 1.1's RTL) | full11a |
| equivalence, gate-level bench | pass | PASS; the patched netlist equals the synthesis of release 1.1's RTL, 6,908 of 6,908 registers | full11a |
| crossings | pass | PASS | full9 |
| power | reported | 60.3 mW, 44.9 mW of it in the macros | full11a |
| signal layers | M1 to M7, nothing on V7 or above | PASS on the routed DEF and GDS | full9, own checks |
| grid straps on M7 | at most 25% of M7 tracks | 23.3% | full9, own checks |
| SLVT share | at most 28% of cells | 8.1% of 56,418 cells | full11a, own checks |
| scan chains | at most 500 flip-flops, one clock each | 16 chains, at most 450; shift simulation PASS on the routed netlist | full9, own checks |
| four-state reset | no unknown control output | PASS on the routed netlist | full9, own checks |
| frozen base (release 1.1) | ports, pins, pin order, outline, placement and clock tree of release 1.0.1 kept; the removed gate excepted | 0 changes each; cells added 2, removed 1, resized 0, moved 0; nets rerouted 212 (sign-off's count) | full11a |
| ECO stage, base database to GDS (project target) | under 20 minutes at 8 threads; no start cell moved; only the nets whose pins the patch changes rerouted, besides listed ones | 1,290 s (21.5 minutes, missed); 0 cells moved; 6 nets changed by the patch, 165 scan-enable nets and 42 router-moved nets listed | full11a |
| hand-off views | late and early models optimistic by at most 1 ps against the block under the sign-off derates (setup and hold at every input transition, clock-to-output, output transition, insertion); abstract obstructed over the whole outline but the pin clearings | PASS at SS, TT and FF; most optimistic item 0.00 ps; port timing within 2 ps of release 1.0.1's | full11a (`make views`) |
| models in a top (reported) | the models' slack less the flat block's, top-level session at FF and SS | worst +9.6 ps (output hold, scan_out[6], FF), +4.9 ps (input hold, desc_data[5], FF), setup at most +0.3 ps | full11a |
| CI | at most 180 minutes, aim 20 | 20.2 minutes on a clean clone (1,209 s) | commit d81f01f |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (30 checks, frozen among them); with `--release` SIGNOFF PASS (31 checks) | full11 |

## Status

Closed: the specification, the bit-exact reference model and its vectors, the
RTL of every unit at full size, the self-checking testbench (twelve runs, all
passing on the RTL and the routed netlist), coverage over 99% of lines and
branches, the mutant check with its three surviving mutants proved
equivalent, the M7 stack cut, the constraints by mode, scan, the timing ECO
and clock-buffer swap stages, setup and hold at every corner and in both
modes, port skew, the clock-path slew at every pin of the tree, routing, DRC,
LVS, the netlist's structure, the register comparison with the RTL, data-pin
slew, the static drop, the hand-off views (late and early models under the
sign-off derates, abstract over the whole outline) and their comparison with
the block, and sign-off: run full9 gives SIGNOFF PASS, every own check
passes, and signoff/pending is empty. Release 1.0 is declared on that run
(commit e40edb0), and release 1.0.1, the same layout with the new views, on
run full10 (commit 311cbbf), which gives the same verdict and figures.
Release 1.1 closes with its function change in the specification, model,
vectors and benches, the patch as a stage of the flow on release 1.0.1's
routed database with the frozen check of that base, and sign-off: run full11 gives SIGNOFF PASS with 30 checks and every own check, and `--release` SIGNOFF PASS with 31.
Release 1.0.1 still builds byte for byte from this checkout and signs off
(run full11-base).

Open: nothing that sign-off or the own checks judge. Not met: the ECO stage's
own target of 20 minutes from the base database to the GDS (1,290 s in run
full11a), and the router routed 207 nets again whose pins the patch leaves
alone (listed in eco/, with the reasons under Known weaknesses). The models'
difference from the flat block in a top is reported by the views' top-level
session and not judged; the known weaknesses below stand. The design is one
flat level, so flat timing across a hierarchy does not apply.

RTL freeze: the RTL was frozen at commit fa887b8, with LANES = 14, a die of
320.76 x 80.19 um, a core of 316.44 x 75.87 um and a starting utilization of
52.2%. Three changes came after it, each with its reason in its commit: the
ring's waiting update (a configuration update inside the guard was dropped
without a trace), the removal of registers that synthesis proves constant
or equal to another, and the filter's live-bit registers (both for the rtl
check's report). Release 1.1 adds one term to the solver's hand-over select
(review row C1: the clamped prediction of the saturating block); its RTL
keeps release 1.0.1's select behind the define HERMON_CCP_RELEASE_1_0_1.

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
| `make select-mutants` | the mutants of release 1.1's select term, each of which the testbench must fail (about 16 minutes; not in `make test`) |
| `make place` | synthesis, floorplan and placement under build/flow (release 1.0.1's logic, the base of release 1.1) |
| `make base` | clock tree, routing, the timing ECO and GDS of release 1.0.1 |
| `make final` | the release's routed database and GDS: for release 1.1 (the default) the base, a synthesis of release 1.1's RTL, the patch stage on the base's routed database with the flow's finish and GDS, and the patched database's timing at SS, TT and FF in both modes |
| `make views` | hand-off views of the release under build/views/RELEASE, one tool session a corner, side by side: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs, the pin table, their comparison with the routed block, and the top-level session at FF and SS |
| `make own-checks` | the project's checks on the release's routed design, for release 1.1 with the comparison of its routes with the base's |
| `make signoff` | release 1.1: everything above, the feed-point check, the views, the full `signoff run` with `--record`, the clock-path slew check at every corner and mode, and the own checks |
| `make signoff RELEASE=1.0.1` | the same for release 1.0.1 on the base (sign-off with `-D release=1.0.1`, no record); `RELEASE=1.0.1` selects it for final, views and own-checks too |
| `scripts/bench_netlist.sh NETLIST [HERMON_CCP_RELEASE_1_0_1]` | the top-level testbench on a gate netlist, with the vectors of release 1.1 or, with the define, of release 1.0.1 |

The test command is `make test`, and `.ci/run` installs what it needs and runs
it.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; ccp_solver_prog.sv and ccp_recip_rom.sv are generated by model/solver_program.py |
| sim/ | simulation models of the two macros |
| tb/ | top-level testbench and the four-state reset bench |
| tests/ | generated vectors (cases/, with release 1.0.1's predictions, coefficients and flags in cases/release_1_0_1/), unit benches (unit/), planted faults (faults/), mutant proofs and the select-term mutants (mutants/) |
| model/ | reference model, vector generator, solver program scheduler and walker |
| constraints/ | SDC for the func and shift modes and for the flow |
| eco/ | release 1.1's patch, the stage that applies it, the nets it routes again, the comparison of its routes with the base's |
| flow/ | ORFS configuration, floorplan, grid, scan and clock-tree hooks, the stack-cut script |
| scripts/ | the project's own checks and the layout picture |
| signoff/ | sign-off configuration (a file for each release), locked limits and pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table and run records |

## Notes on the limits

The locked limits give a planned size of 100,000 cells, while the requirements
plan about 50,000 placed cells. The size check only bounds the synthesized
netlist at 1.5 times the planned size, so the difference changes no verdict
here; the lane count was chosen against the requirements' 50,000.

## Known weaknesses

* Release 1.1's ECO runs the detailed router over the whole die. With the
  scan-enable nets' wires kept it stopped on an SE pin without an access
  point (DRT-1231), 100 um and more from the patch, in each of three trials,
  so the stage routes all 165 scan-enable nets again; the router's repair
  passes then moved 42 more nets, the clock trunks among them. Of 213 nets
  rerouted, 6 are the patch's. eco/release_1_1.reroutes and
  eco/release_1_1.moved list them, and eco/compare_routes.py fails on any
  other. The cause of the missing access points was not found.
* The ECO stage took 1,290 s from the base database to the GDS in run full11a
  (patch stage 975 s, of which pin access 267 s and the first two router
  passes 504 s; the flow's finish 315 s), over the project's 20-minute target.
* The worst data-pin slew is now an SE pin of a rerouted scan-enable net,
  242.8 ps at SS (231.5 ps in release 1.0.1), within the 320 ps limit but
  above the 224 ps that the base's timing ECO repaired to.
* Sign-off's frozen check counts no fill cell as a change, so the three decaps
  that the new cells displace are not under its exceptions; run full11's
  record and the patch stage's report list them.
* Only one block of the test vectors saturates (edges block 2, repeated at
  lambda 0 in edges_l0), so the specification's error table for release 1.1
  rests on that one constructed block, and no vector has a block where only
  the last converted coefficient clamps, which would test clamp_seen_q
  against finish.
* The select-term mutant check takes about 16 minutes and is not part of
  `make test`; sign-off's faults check plants the removed term instead.
* scripts/bench_netlist.sh runs the netlist with zero-delay cell models from
  the kit's typical Liberty functions and with scan held at 0.
* pred_ready is not captured straight into a register: it pops the filter's
  output queue and counts finished blocks in the same cycle.
* The solver's and the filter's datapath registers (operands, partial
  products, coefficient sets) are not reset; control, flags and every
  handshake are.
* The base's timing ECO routes the whole design again after its repair,
  since the router met the old wires as violations when only the touched
  nets were unrouted. It takes about 45 minutes.
* The tree builder leaves its last level's nets up to 175 um long; the flow
  cuts clock wires afterwards, which adds a stage to some branches only and
  spreads the register arrivals.
* The clock tree leaves one net over the clock-path limit on run full4's
  placement (a wire-cut buffer 13 um west of ten BUFx24 leaf buffers, 63.0 ps
  at SS in run full5). The ECO splits it with a buffer at the centroid of its
  slow sinks, which delays those leaves (by 22 ps at SS in the placement
  estimate of a session on run full4's database); the cut and the split
  spread clk_core's register arrivals over about 100 ps. The clock network
  then reads 54.6 ps at SS in run full9.
* Setup at SS has 10.0 ps of margin in run full9 (u_solver.result_q[9] to
  u_solver.coef_cb[15], whose path the ECO repaired from -1.3 ps); run full3
  had 44.2 ps on the older filter. Hold at FF has 3.2 ps (the address input
  of the SRAM u_luma1, whose view is typical only).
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
* The block's own timing, which sign-off and the views share, gives the same
  arrival at an output pin for any load from 0 to 20 fF (scan_out[6] at SS,
  seen in a session on release 1.0's database), while the top-level session's
  flat run, with the capturing register on the pin, gives an earlier one.
  The models follow the block's own timing.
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
