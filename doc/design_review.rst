=============
Design review
=============

The plan of Hermon-CCP was reviewed before design work began, by reviewers who
had only the requirements and the plan. Each finding was worked through a
concrete case, and the plan was changed before the RTL was written. Rows R1 to
R12 come from that review. Rows S1 to S3 come from a second review of the
reset and crossing changes. Row C1 records the function change of release
1.1. Rows R13 to R19 come from the review of the plan for release 2.0, the
950 MHz grade, by one reviewer with the requirements, the plan, the as-built
specification and release 1.1's run records. Rows R20 to R24 come from the
review of the plan for release 2.1, the clock and power recovery at the same
grade, by one reviewer with the requirements, the plan, release 2.0's run
records and the tree's scripts. Rows R25 to R28 come from the review of the
plan for release 2.2, the port drivers beside their pins, by one reviewer
with the requirements and the plan; the port budgets were recomputed (547 ps
for sample inputs, 377 ps for descriptor inputs and 487 ps for prediction
outputs at 1.052 ns) and hold. Bench runs are named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Row
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - Each dependent operand of the solver went through the matrix bank,
       which returns a result 7 cycles after its instruction is issued. The 203
       multiplications then needed about 1,421 cycles, nearly twice the
       720-cycle limit.
     - serious
     - The result register is forwarded to both multiplier operands, and a
       16-entry register file holds the values in use, so only long-lived
       values go through the bank. The solver needed a fourth pipeline stage
       at the slow corner, so the program is listed with a forward distance of
       4 cycles, a bank distance of 8 cycles and at most one bank read and one
       bank write a cycle. It takes 304 cycles. Release 2.0 adds a stage after
       the shift and takes the forward path out of the multiplier, so its
       program has a forward distance of 5 cycles, a bank distance of 9 and
       takes 358 cycles.
     - The model check (model/solver_program.py), which fails on an operand
       read before it is ready. +test=workload reports solver_cycles.
   * - R2
     - Latency was counted from the start of S3 rather than from the last
       matrix write. With 8x8 blocks back to back, the second block's sums
       waited behind the first block's solve and its coefficients came 994
       cycles after its last write (1,138 for 4x4 and 934 for 16x16 at 21
       lanes). A hand-over after the program added more.
     - serious
     - The lanes hold the sums, and the write-out starts only when S3 is idle
       and a coefficient set is reserved. S3 starts in the cycle after the last
       write, and the hand-over counts inside the 720 cycles.
     - +test=small, +test=sizes and +test=backpressure measure solver_cycles on
       every block.
   * - R3
     - A chroma word held one Cb/Cr pair, so each chroma beat needed three
       writes to a single-port bank. S1 grew to 636 cycles or more for a 16x16
       block, and the sample stream stalled.
     - serious
     - A chroma word holds three pairs, and a luma beat carries three new
       columns of a row pair with no overlap, so S1 takes one cycle for each of
       the 484 beats.
     - +test=workload with a source that never idles. sample_ready stays high
       in steady state and block_cycles stays at or below 800.
   * - R4
     - A stage that was done and gated off when the reset came saw no clock
       edge, kept its done flag and fed stale data into the first block after
       the reset.
     - serious
     - The enable of each stage clock gate includes the domain reset, and the
       minimum reset length counts the gate's latch phase and one gated edge.
     - +test=resets asserts the core reset while S2 waits for a bank and from
       random start states, then checks the next block. The four-state
       simulation checks the control outputs after reset.
   * - R5
     - The handshake flags came from synchronously reset registers, so they
       stayed high at the first edge of a reset and a beat entered logic that
       was being reset.
     - serious
     - Each flag is ANDed with the inverted internal reset, and the reset
       synchronizer flip-flops are kept out of the scan chains. Row S1 later
       moved the reset assertion onto the clock as well.
     - +test=handshake asserts each reset in every cycle of a transfer on all
       three streams. The four-state simulation covers the flags after reset.
   * - R6
     - The core copied the ring's shadow at the next block boundary. During a
       pred_ready stall of 6,000 cycles a second update could change the shadow
       while it was being sampled, and a block ran with a torn lambda.
     - serious
     - The core copies the shadow two cycles after the synchronized update
       toggle changes, a guard of 8 ring cycles keeps the shadow static, and a
       block takes the staged lambda when it is loaded.
     - +test=ring_update sends two updates at the least spacing during a long
       stall and sweeps the release over the core cycles around the second.
   * - R7
     - After a reset of one side alone, whether the core used the programmed
       lambda or its default depended on whether an odd or even number of
       updates had gone before.
     - serious
     - After a core reset the core requests a copy and holds desc_ready low
       until it arrives. After a ring reset the ring announces its reset
       values. Status crosses with a toggle, an acknowledge and a hold-off.
     - +test=core_reset and +test=ring_reset after odd and even numbers of
       updates. +test=edges resets each side in every cycle of a crossing.
   * - R8
     - The kit's simulation models merge a write into the old word, and the
       register file's model has single-port pins, so in-place solver writes
       read back wrong and no netlist with a register file can be simulated.
     - serious
     - The wrappers hold the project's models with the LEF's pin names, a
       replacing write, unknown data after a disabled read and the old word for
       a read and write of one address. The write mask is tied high, and the
       GDS merge allows the register file to be empty.
     - +test=workload and +test=sizes on the RTL and on the netlists, which
       depend on the solver's in-place writes.
   * - R9
     - The stack cut named only M8, M9, V7 and V8. V9, Pad, their vias, via
       rules and tracks and the KLayout connections above M7 survived, and a
       layer check built from that list would pass a design with V9 or Pad
       shapes.
     - serious
     - The cut removes V7, M8, V8, M9, V9 and Pad and every object that names
       them. The layer check fails on any shape on V7 or above in the routed
       GDS and DEF.
     - The layer check (scripts/check_layers.py), seen to fail once on a GDS
       with a V7 shape.
   * - R10
     - Sizing the lanes by cell count could add 7 lanes, about 5,000 cells,
       while the interval only falls from about 734 to 720 cycles because S3
       then sets it.
     - serious, no change
     - The lane count is the sizing parameter that the requirements name,
       within 14 to 21, and is set at trial synthesis. The added lanes do the
       function's work at two cycles a position, and no count between 14 and
       21 is used.
     - The trial-synthesis run record, with the cells a lane and the S2 and S3
       lengths from +test=workload.
   * - R11
     - A 10 um channel between the register files had to hold about 128 capture
       registers and 780 hold buffers in 168 um2 of rows, 62% full against 35%
       for the block.
     - minor
     - The register files face each other across a 15 um channel.
     - The floorplan check (scripts/check_floorplan.py) of channel widths, and
       the placement density in the channel after hold repair.
   * - R12
     - The six-macro row, 130.3 um with its channels, filled its band with no
       room for halos, and the cell area was underestimated.
     - minor
     - The outline is computed from trial synthesis, near 290 x 72 um, and
       the regions are sized in um with halos.
     - The floorplan check (scripts/check_floorplan.py) of halos, keep-outs,
       pin sides, orientation and starting utilization.
   * - S1
     - A reset that asserted asynchronously dropped the handshake flags at an
       arbitrary time, possibly inside a neighbour's capture window.
     - serious
     - Reset assertion is synchronized as well as release, so each flag falls
       at a clock edge.
     - +test=handshake and the port timing in sign-off.
   * - S2
     - A short second core reset could return an edge-based configuration
       request to its old value before the ring saw it, and desc_ready then
       stayed low for good.
     - serious
     - The core holds a level request, NEED, from the reset until its copy
       arrives, and the ring answers while it sees the level.
     - +test=core_reset.
   * - S3
     - Output back-pressure could hold S3's start after the write-out had
       ended, and its latency was then no longer fixed.
     - serious
     - The write-out starts only when a coefficient set is free, and that set
       is reserved for the block.
     - +test=small with a long pred_ready stall.
   * - C1
     - A 16x16 block with both neighbours (block 2 of the edges vectors)
       solves to a centre tap of 43.40 for Cb and -43.24 for Cr, beyond the
       clamp at 32.00 and -32.00 (32,767 and -32,768 in Q10). Release 1.0.1
       predicted from the clamped set, which put all 256 positions on a rail,
       Cb at 0 and Cr at 1023, where the unclamped solution predicts 364 to 730
       and 294 to 657. Under lambda 0 the same block's taps are 124.12 and
       -124.12.
     - serious
     - From release 1.1 a block whose clamp acted takes the default set for
       both components and predicts 512. It still counts in coef_saturations
       and not in solver_fallbacks, and its flags carry both saturated and
       default set used. Release 1.0.1 is built with HERMON_CCP_RELEASE_1_0_1
       defined.
     - +test=edges, which expects 512 at every position of the block, one
       coef_saturations and no solver_fallbacks. The solver unit bench checks
       the set handed over in both releases. Every mutant of the select term
       (tests/mutants/run_select_mutant.sh) and the fault
       tests/faults/saturated_select.patch must fail the bench.
   * - R13
     - The plan gave the reset-to-flag paths one core period, but each flag
       is a register ANDed with the synchronizer's second stage, a path under
       the port budget: 377, 547 and 487 ps at 1.052 ns for desc_ready,
       sample_ready and pred_valid. Release 1.1's sync_q[1] to desc_ready,
       +60.7 ps at 1.176 ns, reads -63.4 ps at 1.052 ns (runs/trial20.rst).
       A further stage is not allowed, since the flags must fall at the edge
       at which the internal reset rises.
     - serious
     - The synchronizer's second stage drives the three flags' AND gates
       itself, ahead of the reset's fan-out tree, which hangs behind one
       buffer; the flow moves the flip-flop beside the gates
       (flow/reset_flags.tcl). The first fix, a copy of the second stage
       beside each gate, failed sign-off's crossings check in run full20a,
       since a synchronizer's first stage may feed one flip-flop only.
     - The flags' output setup at SS in the trial and in sign-off; sign-off's
       crossings check; +test=handshake, +test=core_reset and +test=resets.
   * - R14
     - The hand-over path (result_q[9] to coef_cb[15], +10.7 ps at 1.176 ns)
       reads -113.3 ps at 1.052 ns and needs a register stage across the
       clamp and the select. A stage that delays the clamp flag but not finish
       misses a clamp on the last converted coefficient, and that block
       predicts from the clamped set. No locked vector has such a block.
     - serious
     - A conversion stage holds the rounded value, and finish moves with the
       clamp flag.
     - The solver unit bench's case in which only Cr c0 clamps
       (model/solver_clamp_case.py), on the RTL of both releases; the mutant
       tests/mutants/solver_clamp_stage.patch must fail it; make
       select-mutants on release 2.0's RTL.
   * - R15
     - Spare flip-flops without scan cannot be stitched or clocked by a
       later metal-only change without adding a clock sink, which the frozen
       clock-tree check rejects.
     - serious
     - Spare flip-flops are scan flip-flops on clk_core's free-running tree
       from the start and stitched into the chains, with D tied; the
       specification names them.
     - The scan shift simulation and the chain check with the spares in
       place.
   * - R16
     - pred_ready had no budget in the plan. It popped the output FIFO and
       counted a finished block in the same cycle, and has 487 ps inside at
       1.052 ns against 611 ps in release 1.1 (-94.2 ps into the block
       counter in the trial).
     - minor
     - The budget table lists it. The finished block is counted from a
       register, and the FIFO's next states come from registers.
     - Setup from pred_ready at SS in the trial and in sign-off.
   * - R17
     - The 16 scan ports fix the chains, one on clk_ring, so clk_core can
       hold at most 7,500 flip-flops in chains of 500. Release 1.1's chains
       reach 450.
     - minor
     - Pipelining and spare flip-flops share the rest.
     - The chain lengths in each run's scan report.
   * - R18
     - The plan counted on a lower insertion delay to cut the 5% OCV, but
       the far registers are about 300 um from the clock pins.
     - minor
     - The gain is counted in skew only.
     - Insertion and spread at SS before and after the new tree
       (runs/clock_trunk.rst).
   * - R19
     - The architecture's first reset description (asynchronous assertion,
       a path from rst_core_n to the ports) differs from the specification
       as built, and the first draft of the grade's table inherited it.
     - minor
     - Where they differ, the specification holds.
     - None beyond R13.
   * - R20
     - The insertion target was a ceiling on the register mean at SS. A tree
       at 320 ps there meets it, yet its models' clk_core latency is about
       50 ps earlier than release 1.1's, and at FF its outputs change about
       30 ps sooner at the neighbours' registers; the chip's tree would have
       to be balanced again. The register mean is not the figure the chip
       sees (release 2.0 moved it by 201.7 ps, the models by 219.0 ps), and
       the FF to SS ratio depends on the tree's split between cells and wire.
     - serious
     - The target is a window on the models' clk_core insertion, within
       25 ps of release 1.1's at SS, TT and FF (scripts/compare_releases.py
       on the views); a delay at the root may pad a tree that comes out
       earlier.
     - The views' comparison with release 1.1's at every corner in the run
       record of the release (runs/full21e.rst: +24.7, +18.2 and +14.9 ps at
       SS, TT and FF, no pad).
   * - R21
     - Balanced without delay chains, the eight macro clocks and the gate
       clones would run about 200 ps ahead of their capture registers: the
       macros' earliest read data comes 0.9 x 218 ps after their clock at
       every corner, so hold at the read data's capture registers would miss
       at SS, and the address and enable paths would lose that much setup; a
       far gate clone read -102.7 ps at its enable in release 2.0's trunk
       experiments.
     - serious
     - The macros and clones are part of the depth target. Each macro's leaf
       hangs on a BUFx24 beside its region's tap, at the tap's depth (the tap
       itself met 61.1 ps of slew at two leaves, run tree21k), about 35 ps at
       FF and 60 ps at SS ahead of
       the registers around it, by design: the macros' only view asks 50 ps
       of hold at every data input, setup into the macros has about 400 ps
       to spare at SS and the read data's hold at its capture registers about
       180 ps (runs/tree21.rst). Each gate clone leads its registers by its
       own delay and two buffers; its enable is repaired after the tree.
     - scripts/tree_stages.tcl at the tree stage and on sign-off's
       extraction: setup and hold into and out of every macro, and the
       clones' enables (runs/tree21.rst, runs/full21b.rst, runs/full21e.rst:
       hold into the macros +10.5 ps at FF beyond their 50 ps, none of the
       404 hold buffers at a macro input).
   * - R22
     - The timing ECO took the wires off every net, clock nets included, and
       routed them again, so each re-route moved clock-pin slew and port
       skew; release 2.0 passed its own 60 ps clock check only with a 45 um
       wire cut and two splits, and the ECO's port-register buffers and the
       swap stage were clock edits as well.
     - serious
     - Clock nets are routed once, in the routing stage, where the global
       router takes the clock nets first, and kept as routed: the ECO and the
       hold mend take the wires off only the nets that they change, and stop
       if a clock net is among them (flow/eco_route.tcl). The wire cut, the
       splits, the port-register buffers and the swap stage are gone; the
       tree stage is judged on its own estimate on global routes.
     - The ECO's list of re-routed nets (reports/5_4_eco_nets.txt) and its
       refusal of a clock net; the tree stage's figures beside sign-off's in
       the run record (runs/full21e.rst: 637 clock nets kept by the ECO and
       the mend; a pin that the router found without access point, DRT-1231,
       re-routes its own net, never a clock net).
   * - R23
     - Lowering the repair's hold margin cannot bring the hold buffers under
       500 without failing hold at FF: release 2.0 routed at -17.0 ps at SS
       and -13.9 ps at FF before its ECO and signed off at +2.7 ps at FF after
       it (release 2.0's run full20c holds 2,112 hold buffers, 1,763 of the
       tree stage's repair and 349 of the ECO's).
     - serious
     - The margin is not a lever. The buffers are classified by path class
       first (runs/breakdown20c.rst): 447 macro inputs need the macros' 50 ps
       of hold, port inputs count from an early reference register, and
       scan hops cross groups. The tree puts the macros ahead, balances every
       group to one depth on global routes, and keeps the clock nets as
       routed. The hold repairs take the kit's HB delay cells, which carry
       about 34 ps each at FF against 13 ps for a BUFx2 (flow/delay_cells.tcl:
       319 against 559 at the tree stage on one placement, trial tree21j).
     - scripts/hold_classes.tcl on release 2.0's and release 2.1's runs;
       hold at FF in sign-off (runs/full21e.rst: 404 hold buffers, 347 of the
       tree stage, 56 of the ECO and 1 of the mend; hold +4.5 ps at FF).
   * - R24
     - The power goal of 17.2 mW of logic power was release 1.1's 15.4 mW
       scaled by the clock alone, but release 2.1 keeps release 2.0's
       content: 7,180 chain flip-flops against about 6,904, 98 of them spares
       on a free-running leaf, 424 spare gates and an SLVT share of 11.4%
       against 8.1%; only about 0.8 mW of the 1.5 mW gap is removable.
     - serious
     - The target is 17.9 mW of logic power (a goal on power_mw of at most
       65.5), confirmed or corrected on a breakdown of release 2.0's power by
       cell class before the goal is set (runs/breakdown20c.rst: the clock
       network takes 6.37 mW and the hold buffers 0.19 mW of 18.70 mW).
     - The power breakdown of release 2.0 and of release 2.1 in the run
       records; the goal in sign-off once confirmed (signoff/hermon_ccp.toml:
       power_mw at most 65.5; run full21e 63.79 mW, 16.15 mW of logic).
   * - R25
     - The 2 ps bar on the top-level session can fail at every output with
       every buffer at its pin: the models' clock-to-output tables did not
       move with load as the block's pin does, so a model read below the
       constraints' 5 fF is optimistic in hold. The plan moved the buffers
       first and looked for this cause afterwards, at the cost of a layout.
     - serious
     - Before any layout change, the block's own timing, the views' writer and
       the top-level session were run on release 2.1's database at 0, 5 and
       20 fF. The writer now times each output at 0 to 50 fF with the
       parasitics read again after each load and writes the model's tables
       from those figures; the session judges at 2 ps inside ``make views``.
       All of release 2.1's 21.5 ps came from the load handling; the port
       wire is why it mattered (run record "Release 2.1's views: output load
       in the models").
     - The load sweep (scripts/load_sweep.tcl) and the session on release
       2.1's views before and after the correction (runs views21a: fails,
       +21.47 ps; views21b: +0.07 ps) and on release 2.2's views (run
       full22a).
   * - R26
     - Whole trunk stages cannot centre both edges: at SS the falling edge
       sits 13.7 ps after the rising one, so both lie within 15 ps of
       release 1.1's only if the rising change is between -15.0 and +1.3 ps,
       and one stage moves both by about 20 ps.
     - minor
     - The slew bar sets the stage count (three feed stages 52.8 um apart,
       every tree pin at most 48.2 ps at SS, trial t22b); the insertion is
       centred by the feed cells' speed (the first two feed stages SLVT),
       judged at the tree stage on every corner (run record "Release 2.2's port
       buffers and tree before the full run"). The
       falling edge limits: each BUFx24 passes it 3.6 to 4.1 ps later at SS.
     - The models' insertion against release 1.1's at SS, TT and FF on both
       edges and the tree stage's slew at every pin, run full22a.
   * - R27
     - With the buffer at the pin, the long wire is driven by the block's
       buffer, so an input path can arrive sooner and need more hold delay,
       not less (a scan input whose first flip-flop is about 270 um away).
     - minor
     - The budget of 500 hold buffers keeps release 2.1's 109 input cells;
       the hold cells are counted by class after the move.
     - The hold classes of run full22a beside run full21e's; hold at FF in
       sign-off.
   * - R28
     - Buffers fixed "before detailed placement" lie after the last stage
       that CI runs, so a change that loses the step passes CI; the clock
       ports' first tree cells do not exist at placement.
     - minor
     - flow/port_buffers.tcl inserts, places and fixes each signal port's
       buffer before the global placement; CI's placement check fails on
       any more than 10 um from its pin; the own floorplan check on the
       routed layout holds the clock ports' first cells to the same 10 um.
     - The placement check, seen to fail on a copy of trial p22a's database
       with output_pred_data_0 moved 30 um (run record "Release 2.2's port
       buffers and tree before the full run") and on run
       full21e's databases; the own floorplan check on run full22a's routed
       layout.
