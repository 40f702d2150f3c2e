// Test sequences, one per run

// Edges block 2 saturates under lambda 0 and 0x001000
localparam int EDGES_SATURATING = 2;

// Simulated time allowed for each run
function automatic real watchdog_for(input string name);
  case (name)
    "workload":     return 100.0e3;
    "sizes":        return 100.0e3;
    "backpressure": return 400.0e3;
    "small":        return 150.0e3;
    "core_reset":   return 400.0e3;
    "ring_reset":   return 300.0e3;
    "resets":       return 500.0e3;
    "handshake":    return 300.0e3;
    "ring_update":  return 700.0e3;
    "edges":        return 700.0e3;
    "malformed":    return 100.0e3;
    default:        return 10.0e3;
  endcase
endfunction

// Read status now and then while traffic runs
task automatic read_status_while_busy(input int pause_limit);
  logic [47:0] seen;
  real captured;
  int reads;
  reads = 0;
  while (pred_ptr < plan_len) begin
    repeat ($urandom_range(pause_limit, 0)) @(posedge clk_core);
    ring_access(ring_lambda, seen, captured);
    if (reads > 0)
      check_status(seen, captured, 0);
    reads++;
  end
endtask

// Wait for a moment with samples and predictions moving and room for a descriptor
task automatic wait_moment(input int limit);
  longint last;
  last = cycle + limit;
  moment_found = 0;
  moment_armed = 1;
  while (!moment_found) begin
    @(posedge clk_core);
    if (cycle > last) begin
      fail("no moment with samples, predictions and a free descriptor slot");
      finish_bench();
    end
  end
endtask

// Append configuration blocks: cfg_a vectors, or cfg_b where lambda allows
function automatic void plan_cfg(input int slot_a, input int slot_b, input int count);
  for (int n = 0; n < count; n++) begin
    plan_add(slot_a, cfg_next % slot_blocks[slot_a], slot_b);
    cfg_next++;
  end
endfunction

// Leave the design in a random state through scan, then reset both domains
task automatic scramble_by_scan(input int ring_cycles);
  sample_enable = 0;
  desc_enable = 0;
  pred_mode = PRED_HOLD;
  @(negedge clk_core);

  // Port checks resume when each domain's reset takes effect
  core_checks_on = 0;
  ring_checks_on = 0;
  scan_en = 1'b1;
  note("scan_en high with random scan_in");
  fork
    repeat (ring_cycles) begin
      @(negedge clk_ring);
      scan_in[15] = $urandom_range(1, 0);
    end
    repeat (ring_cycles * 9) begin
      @(negedge clk_core);
      scan_in[14:0] = 15'($urandom);
    end
  join
  scan_en = 1'b0;
  scan_in = 16'h0;
  fork
    pulse_core_reset(8, random_phase());
    pulse_ring_reset(8, random_phase());
  join
  ring_lambda = RESET_LAMBDA;
  traffic_eager();
endtask

// 1: sustained 16x16 workload, throughput and solver latency
task automatic test_workload();
  logic [47:0] status;
  longint interval;
  longint worst;
  int busy_reads;
  load_case(0, "workload16");
  plan_blocks(0, 0, slot_blocks[0]);
  traffic_eager();
  check_s1_rate = 1;
  fork
    wait_idle(40000, "workload");
    read_status_while_busy(0);
  join
  busy_reads = solver_reads;
  ring_read_status(ring_lambda, status);

  // Interval between last beats once four blocks are in flight
  worst = 0;
  for (int b = 5; b < plan_len; b++) begin
    interval = plan_last_beat[b] - plan_last_beat[b - 1];
    note($sformatf("block %0d: last beat %0d cycles after the previous block's", b, interval));
    if (interval > worst)
      worst = interval;
  end
  if (plan_len < 6)
    fail("workload too short to measure the block interval");
  if (busy_reads < 2)
    fail("fewer than two status reads with last_solver_cycles during the workload");
  if (status[9:0] == 0)
    fail("last_solver_cycles is 0 after the workload");
  $display("FIGURE block_cycles %0d", worst);
  $display("FIGURE solver_cycles %0d", status[9:0]);
endtask

// 2: every size and availability
task automatic test_sizes();
  logic [47:0] status;
  load_case(0, "sizes");
  plan_blocks(0, 0, slot_blocks[0]);
  traffic_eager();
  check_s1_rate = 1;
  wait_idle(40000, "sizes");
  ring_read_status(ring_lambda, status);
endtask

// 3, 4: random gaps on both sources and a random, sometimes long, pred_ready stall
task automatic test_backpressure();
  logic [47:0] status;
  load_case(0, "random");
  plan_blocks(0, 0, slot_blocks[0]);
  sample_enable = 1;
  sample_gap_pct = 5 + (seed * 13) % 25;
  sample_long_rate = 2;
  desc_enable = 1;
  desc_gap_pct = 10 + (seed * 29) % 40;
  desc_long_rate = 800;
  desc_ahead = 0;
  pred_mode = PRED_RANDOM;
  pred_pct = 35 + (seed * 17) % 50;
  pred_long_rate = 3;
  note($sformatf("gaps: samples %0d%%, descriptors %0d%%, pred_ready high %0d%%",
                 sample_gap_pct, desc_gap_pct, pred_pct));
  fork
    wait_idle(60000, "backpressure");
    read_status_while_busy(3000);
  join
  traffic_eager();
  ring_read_status(ring_lambda, status);
endtask

// 5: small blocks back to back, then a long pred_ready stall
task automatic test_small();
  logic [47:0] status;
  logic [47:0] seen;
  real captured;
  int first;
  load_case(0, "small");
  traffic_eager();
  check_s1_rate = 1;

  // Back-to-back 4x4 and 8x8
  plan_blocks(0, 0, 10);
  fork
    wait_idle(30000, "small blocks");
    read_status_while_busy(0);
  join
  ring_read_status(ring_lambda, status);

  // Hold pred_ready low for thousands of cycles with blocks behind
  first = plan_len;
  plan_blocks(0, 10, 10);
  wait_preds(first, 1, 20000);
  pred_mode = PRED_HOLD;
  note("pred_ready held low");
  repeat (1500) @(posedge clk_core);
  ring_access(ring_lambda, seen, captured);
  ring_access(ring_lambda, seen, captured);
  check_status(seen, captured, 0);
  repeat (2500) @(posedge clk_core);
  pred_mode = PRED_ALWAYS;
  note("pred_ready released");
  fork
    wait_idle(30000, "small blocks after the stall");
    read_status_while_busy(0);
  join
  ring_read_status(ring_lambda, status);
  if (solver_reads < 4)
    fail("too few status reads with last_solver_cycles");
endtask

// 6: core reset alone
task automatic test_core_reset();
  logic [47:0] status;
  logic [47:0] seen;
  int first;
  int offsets [6];
  load_case(0, "random");
  load_case(1, "cfg_a");
  load_case(2, "cfg_b");
  traffic_eager();
  plan_blocks(0, 0, 14);

  // While the second block loads
  wait_beats(1, 60, 20000);
  pulse_core_reset(8, random_phase());

  // While predictions stream
  wait_preds(pred_ptr + 1, 3, 20000);
  pulse_core_reset(8, random_phase());

  // While S2 holds its sums behind a stalled filter
  wait_preds(pred_ptr, 2, 20000);
  pred_mode = PRED_HOLD;
  repeat (3000) @(posedge clk_core);
  pulse_core_reset(8, random_phase());
  pred_mode = PRED_ALWAYS;

  // A second reset right after the first
  wait_beats(pred_ptr + 1, 20, 20000);
  pulse_core_reset(8, random_phase());
  repeat (3) @(posedge clk_core);
  pulse_core_reset(8, random_phase());
  wait_idle(60000, "traffic after core resets");
  ring_read_status(ring_lambda, status);

  // After odd and even numbers of updates the core takes the ring's shadow
  for (int parity = 0; parity < 2; parity++) begin
    write_lambda(HIGH_LAMBDA);
    note($sformatf("%0d updates taken so far", updates_taken));
    first = plan_len;
    plan_cfg(1, 2, 3);
    wait_beats(first, 100, 20000);
    pulse_core_reset(8, random_phase());
    wait_idle(30000, "configuration blocks after a core reset");
  end

  // A short second reset must not lose the copy request
  offsets = '{1, 6, 14, 24, 34, 48};
  foreach (offsets[i]) begin
    pulse_core_reset(8, random_phase());
    repeat (offsets[i]) @(posedge clk_core);
    pulse_core_reset(2, random_phase());
    wait_answer(2000);
  end
  pulse_core_reset(8, random_phase());
  plan_cfg(1, 2, 2);
  wait_idle(30000, "configuration blocks after short resets");
  ring_read_status(ring_lambda, status);

  // Reset the core right after a taken update, once after each value of the update toggle.
  // The guard of that update holds off the ring's answer, so desc_ready stays low through it.
  for (int parity = 0; parity < 2; parity++) begin
    if (parity == 1)
      write_lambda(ring_lambda);
    ring_shift_word({24'h0, ring_lambda}, seen);
    ring_pulse_update();
    pulse_core_reset(8, random_phase());
    wait_answer(2000);
  end
  plan_cfg(1, 2, 2);
  wait_idle(30000, "configuration blocks after resets behind an update");

  // Some transfer must have met the first cycle of a flag
  note($sformatf("%0d core resets; first-cycle transfers: %0d descriptors, %0d beats",
                 core_resets_seen, first_desc_access, first_sample_access));
  if (first_desc_access == 0 || first_sample_access == 0)
    fail("no transfer in the first cycle of desc_ready or sample_ready after a core reset");
endtask

// 7: ring reset alone
task automatic test_ring_reset();
  logic [47:0] status;
  int first;
  load_case(0, "cfg_a");
  load_case(1, "cfg_b");
  load_case(2, "edges");
  load_case(3, "edges_l0");
  traffic_eager();
  desc_ahead = 1;

  // After odd and even numbers of updates, in mid-traffic
  for (int count = 1; count <= 2; count++) begin
    repeat (count) write_lambda(HIGH_LAMBDA);
    first = plan_len;
    plan_cfg(0, 1, 4);
    wait_beats(first + 1, 150, 30000);
    pulse_ring_reset(8, random_phase());
    ring_lambda = RESET_LAMBDA;
    wait_idle(40000, "configuration blocks around a ring reset");
  end
  ring_read_status(ring_lambda, status);

  // Shifts before the reset and from edge 3 after it are taken
  fork
    ring_shift_random(140);
    begin
      repeat (40) @(posedge clk_ring);
      pulse_ring_reset(8, random_phase());
    end
  join
  write_lambda(RESET_LAMBDA);

  // An update at edge 3 after the reset takes SR, which is 0, in place of the announce
  pulse_ring_reset(8, random_phase());
  @(posedge clk_ring);
  @(posedge clk_ring);
  @(negedge clk_ring);
  ring_update = 1'b1;
  @(negedge clk_ring);
  ring_update = 1'b0;
  ring_lambda = 24'h0;
  first = plan_len;
  plan_blocks(2, 0, slot_blocks[2], 3);
  wait_idle(30000, "edges blocks after an update at edge 3");
  write_lambda(RESET_LAMBDA);
  plan_blocks(2, 0, slot_blocks[2], 3);
  wait_idle(30000, "edges blocks with the reset lambda");
  ring_read_status(ring_lambda, status);
endtask

// 8: both resets, alone and together, from random states and around a ring update
task automatic test_resets();
  logic [47:0] status;
  logic [47:0] seen;
  logic [23:0] next;
  logic [23:0] previous;
  real update_edge;
  int kind;
  int skew;
  load_case(0, "random");
  load_case(1, "cfg_a");
  load_case(2, "cfg_b");
  traffic_eager();

  // Stop mid-block at a random point, then reset
  for (int i = 0; i < 8; i++) begin
    plan_blocks(0, 3 * i, 3);
    repeat ($urandom_range(2500, 200)) @(posedge clk_core);
    sample_enable = 0;
    repeat ($urandom_range(400, 0)) @(posedge clk_core);
    kind = i % 4;
    skew = $urandom_range(12, 1);
    note($sformatf("reset kind %0d from a random state", kind));
    case (kind)
      0: fork
           pulse_core_reset(8, random_phase());
           pulse_ring_reset(8, random_phase());
         join
      1: pulse_core_reset(8, random_phase());
      2: pulse_ring_reset(8, random_phase());
      default: fork
           pulse_ring_reset(8, random_phase());
           begin
             repeat (skew) @(posedge clk_core);
             pulse_core_reset(8, random_phase());
           end
         join
    endcase
    sample_enable = 1;
  end
  wait_idle(60000, "traffic after random resets");
  ring_read_status(ring_lambda, status);

  // Shift random data through the scan inputs, then reset both domains
  scramble_by_scan(600);
  plan_blocks(0, 24, 3);
  wait_idle(30000, "traffic after a scan scramble");
  ring_read_status(ring_lambda, status);

  // Core reset at each clk_core cycle around a ring update
  previous = ring_lambda;
  for (int offset = -8; offset <= 10; offset++) begin
    next = previous == HIGH_LAMBDA ? RESET_LAMBDA : HIGH_LAMBDA;
    plan_cfg(1, 2, 1);
    ring_shift_word({24'h0, next}, seen);
    if (offset > -8 && seen === {24'h0, previous})
      fail("a ring update just before a core reset was ignored");
    while ($realtime < ring_safe_time())
      @(negedge clk_ring);
    @(negedge clk_ring);
    update_edge = $realtime + 1.5 * RING_PERIOD;
    fork
      begin
        @(negedge clk_ring);
        ring_update = 1'b1;
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
      core_reset_near(update_edge + offset * core_period, 8, random_phase());
    join
    ring_lambda = next;
    previous = next;
    wait_idle(30000, "configuration block after a core reset near an update");
  end
  ring_shift_word({24'h0, ring_lambda}, seen);
  if (seen === {24'h0, previous})
    fail("a ring update just before a core reset was ignored");
  ring_pulse_update();

  // Ring reset at each clk_ring cycle around a ring update
  for (int offset = -1; offset <= 2; offset++) begin
    plan_cfg(1, 2, 2);
    ring_shift_word({24'h0, HIGH_LAMBDA}, seen);
    while ($realtime < ring_safe_time())
      @(negedge clk_ring);
    @(negedge clk_ring);
    fork
      begin
        @(negedge clk_ring);
        ring_update = 1'b1;
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
      begin
        repeat (offset + 1) @(posedge clk_ring);
        pulse_ring_reset(8, random_phase());
      end
    join
    ring_lambda = RESET_LAMBDA;
    wait_idle(30000, "configuration blocks after a ring reset near an update");
  end
  ring_read_status(ring_lambda, status);
endtask

// 9: no transfer while the core is in reset, at each offset of the reset against a beat
task automatic test_handshake();
  logic [47:0] status;
  longint edge_zero;
  int offset;
  real phase;
  int at_edge2 [3];
  int all_at_edge2;
  load_case(0, "workload16");
  traffic_eager();
  desc_ahead = 1;

  // A slow sink makes S4 the bottleneck, so S1 loads while predictions leave
  pred_mode = PRED_RANDOM;
  pred_pct = 30;
  plan_blocks(0, 0, 8);
  at_edge2 = '{0, 0, 0};
  all_at_edge2 = 0;

  // Core reset with samples and predictions moving and a descriptor offered d cycles later
  for (int iteration = 0; iteration < 12; iteration++) begin
    offset = iteration % 4;
    phase = 0.1 + 0.375 * (iteration / 4);
    if (plan_len - pred_ptr < 6)
      plan_blocks(0, plan_len, 6);
    wait_moment(30000);
    pred_mode = PRED_ALWAYS;
    edge_zero = cycle;
    fork
      begin
        #(phase * core_period);
        rst_core_n = 1'b0;
        core_pin_rise_time = FOREVER;
        repeat (8) @(posedge clk_core);
        #(phase * core_period);
        rst_core_n = 1'b1;
        core_pin_rise_time = $realtime;
      end
      begin
        repeat (offset) @(posedge clk_core);
        desc_force = 1;
      end
    join
    note($sformatf("descriptor offered %0d cycles after the reset; last beat, descriptor and prediction at edges %0d, %0d, %0d",
                   offset, last_sample_edge - edge_zero, last_desc_edge - edge_zero, last_pred_edge - edge_zero));
    at_edge2[0] += last_sample_edge == edge_zero + 2;
    at_edge2[1] += last_desc_edge == edge_zero + 2;
    at_edge2[2] += last_pred_edge == edge_zero + 2;
    all_at_edge2 += last_sample_edge == edge_zero + 2 && last_desc_edge == edge_zero + 2
                    && last_pred_edge == edge_zero + 2;
    pred_mode = PRED_RANDOM;
    wait_answer(2000);
  end
  note($sformatf("transfers at edge 2: %0d beats, %0d descriptors, %0d predictions, %0d all three; %0d cycles with a descriptor held off",
                 at_edge2[0], at_edge2[1], at_edge2[2], all_at_edge2, desc_blocked_in_reset));
  if (all_at_edge2 == 0 || desc_blocked_in_reset == 0)
    fail("the reset never met transfers on all three streams at edge 2 and a descriptor held off");
  if (first_desc_access == 0 || first_sample_access == 0)
    fail("no transfer in the first cycle of desc_ready or sample_ready after a core reset");

  // Ring reset with the streams moving and the ring shifting
  for (int iteration = 0; iteration < 4; iteration++) begin
    if (plan_len - pred_ptr < 6)
      plan_blocks(0, plan_len, 6);
    wait_moment(30000);
    fork
      pulse_ring_reset(8, random_phase());
      ring_shift_random(70);
    join
  end
  pred_mode = PRED_ALWAYS;
  write_lambda(RESET_LAMBDA);
  wait_idle(30000, "traffic after ring resets");
  ring_read_status(ring_lambda, status);
endtask

// 10: ring updates during blocks, under a stall and closer than the guard
task automatic test_ring_update();
  logic [47:0] status;
  logic [47:0] seen;
  logic [23:0] next;
  real first_edge;
  int first;
  load_case(0, "cfg_a");
  load_case(1, "cfg_b");
  load_case(2, "edges_l0");
  traffic_eager();
  desc_ahead = 1;

  // Updates at random points while blocks stream
  plan_cfg(0, 1, 10);
  fork
    wait_idle(40000, "configuration blocks with updates");
    while (pred_ptr < plan_len) begin
      repeat ($urandom_range(400, 0)) @(posedge clk_core);
      write_lambda(ring_lambda == HIGH_LAMBDA ? RESET_LAMBDA : HIGH_LAMBDA);
    end
  join
  note($sformatf("%0d blocks matched the reset lambda, %0d the high one", option_used[0], option_used[1]));
  if (option_used[0] == 0 || option_used[1] == 0)
    fail("updates during traffic did not give blocks under both lambdas");

  // Two updates 8 cycles apart in a long stall; the release sweeps over the second
  for (int offset = -4; offset <= 4; offset++) begin
    next = ring_lambda == HIGH_LAMBDA ? RESET_LAMBDA : HIGH_LAMBDA;
    first = plan_len;
    plan_cfg(0, 1, 3);
    wait_preds(first, 1, 20000);
    pred_mode = PRED_HOLD;
    wait_beats(plan_len, 0, 20000);
    repeat (200) @(posedge clk_core);
    ring_shift_word({24'h0, next}, seen);
    ring_pulse_update();
    first_edge = $realtime - RING_PERIOD / 2.0;
    fork
      begin
        for (int i = 0; i < 7; i++) begin
          ring_shift = 1'b1;
          ring_in = 1'b1;
          @(negedge clk_ring);
        end
        ring_shift = 1'b0;
        ring_in = 1'b0;
        ring_update = 1'b1;
        @(negedge clk_ring);
        ring_update = 1'b0;
      end
      begin
        #(first_edge + 8.0 * RING_PERIOD + offset * core_period - $realtime);
        pred_mode = PRED_ALWAYS;
      end
    join

    // The second update was taken: SR holds status, not the shifted ones
    ring_shift_word({24'h0, next}, seen);
    if (seen[47:41] == 7'h7f)
      fail("an update 8 clk_ring cycles after a taken update was ignored");
    check_status(seen, status_time, 0);
    ring_pulse_update();
    ring_lambda = next;
    wait_idle(30000, "configuration blocks after a stall");
  end

  // An update 7 cycles after a taken update waits for the guard. SR takes the status word at once, and
  // the update's value, status bits here, reaches the shadow when the guard expires. A core reset clears
  // the counters first, so that the status word and with it the waiting lambda are 0.
  pulse_core_reset(8, random_phase());
  wait_answer(2000);
  ring_read_status(ring_lambda, status);
  status_known = 1;
  status_word = 48'h0;
  next = ring_lambda == HIGH_LAMBDA ? RESET_LAMBDA : HIGH_LAMBDA;
  ring_shift_word({24'h0, next}, seen);
  ring_wait_safe();
  ring_drive("u111111u");
  ring_lambda = 24'h0;

  // Expect the status word in SR, not the ones shifted in after the first update
  ring_shift_word({24'h0, ring_lambda}, seen);
  if (seen !== 48'h0)
    fail($sformatf("SR shifted out %h after an update 7 clk_ring cycles after a taken update, expected the status word 0", seen));
  status_known = 0;

  // Run the flat block, which falls back under lambda 0, and an ordinary one
  plan_add(2, 0);
  plan_add(2, 3);
  wait_idle(30000, "blocks under the lambda of an update that waited");
  ring_read_status(ring_lambda, status);
  if (status[33:26] != 1)
    fail($sformatf("solver_fallbacks %0d after the flat block under lambda 0, expected 1", status[33:26]));
  write_lambda(RESET_LAMBDA);
  ring_read_status(ring_lambda, status);
endtask

// Check the fallback and saturation counters against a case's own count
function automatic void expect_counters(input logic [47:0] status, input int fallbacks, input int saturations,
                                        input string what);
  if (status[33:26] != fallbacks || status[41:34] != saturations)
    fail($sformatf("%s: solver_fallbacks %0d and coef_saturations %0d, expected %0d and %0d",
                   what, status[33:26], status[41:34], fallbacks, saturations));
endfunction

// Append every block of an edges case under the release's rule for the saturating block
function automatic void plan_edges(input int slot);
  if (!slot_flags[slot][EDGES_SATURATING][1])
    fail($sformatf("vectors: %s block %0d is not saturated", slot_name[slot], EDGES_SATURATING));
  for (int b = 0; b < slot_blocks[slot]; b++)
    plan_add_release(slot, b);
endfunction

// 11: flat template, failed and zero pivots, no neighbours, saturation and a one-edge core reset
task automatic test_edges();
  logic [47:0] status;
  int first;
  longint lead;
  load_case(0, "edges");
  load_case(1, "edges_l0");
  load_case(2, "small");
  traffic_eager();

  // The saturating block counts as a saturation and not as a fallback, whatever set it predicts from
  plan_edges(0);
  wait_idle(30000, "edges");
  ring_read_status(ring_lambda, status);
  expect_counters(status, 0, 1, "edges");

  // Time the saturating block from its last beat to its first prediction
  first = plan_len;
  plan_add_release(0, EDGES_SATURATING);
  wait_idle(30000, "saturating block");
  lead = plan_first_pred[first] - plan_last_beat[first];
  note($sformatf("saturating block: first prediction %0d cycles after its last beat", lead));

  // Cut its solve with a core reset one clk_core edge long, swept over the cycles before its
  // predictions; that reset is shorter than the specified minimum but still reaches every
  // register, so the next solved block (edges block 3) must count no saturation
  for (longint ahead = 4; ahead < 84; ahead++) begin
    first = plan_len;
    plan_add_release(0, EDGES_SATURATING);
    wait_beats(first + 1, 0, 20000);
    sample_enable = 0;
    desc_enable = 0;
    while (cycle < plan_last_beat[first] + lead - ahead)
      @(posedge clk_core);
    pulse_core_reset(1, random_phase());
    repeat (4) @(posedge clk_core);
    if (pred_ptr != first || pred_index != 0)
      fail("bench: the one-edge reset missed the saturating block");
    plan_len = first;
    plan_add(0, 3);
    traffic_eager();
    wait_idle(30000, "ordinary block after a one-edge core reset");
    ring_read_status(ring_lambda, status);
  end

  // Lambda 0 makes the flat block's pivot fail
  write_lambda(24'h0);
  plan_edges(1);
  wait_idle(30000, "edges with lambda 0");
  ring_read_status(ring_lambda, status);

  // A core reset clears the counters and the core copies lambda 0 again
  pulse_core_reset(8, random_phase());
  wait_answer(2000);
  ring_read_status(ring_lambda, status);
  plan_edges(1);
  wait_idle(30000, "edges with lambda 0 after a core reset");
  ring_read_status(ring_lambda, status);
  expect_counters(status, 1, 1, "edges with lambda 0");

  // A pivot of exactly 0 fails like a negative one. With lambda 0x11 the last pivot of
  // small block 9 is 0 and the others positive, so it falls back to the default set.
  write_lambda(24'h000011);
  plan_add_default(2, 9, 4'b0101);
  wait_idle(30000, "block with a zero pivot");
  ring_read_status(ring_lambda, status);
endtask

// 12: header errors, then descriptor errors, then ordinary traffic
task automatic test_malformed();
  logic [47:0] status;
  logic [31:0] descriptor;
  bit wide;
  bit tall;
  bit both;
  load_case(0, "malformed");
  load_case(1, "sizes");
  traffic_eager();
  plan_blocks(0, 0, slot_blocks[0]);
  wait_idle(30000, "malformed");
  ring_read_status(ring_lambda, status);

  // A code of 3 is processed as 16 and counted once a descriptor
  wide = 0;
  tall = 0;
  both = 0;
  for (int b = 0; b < slot_blocks[1]; b++) begin
    descriptor = slot_desc[1][b];
    if (descriptor[3:0] == 4'b1010 && !both) begin
      plan_add(1, b, -1, descriptor | 32'hF, 1);
      both = 1;
    end
    else if (descriptor[1:0] == 2'd2 && descriptor[3:2] != 2'd2 && !wide) begin
      plan_add(1, b, -1, descriptor | 32'h3, 1);
      wide = 1;
    end
    else if (descriptor[3:2] == 2'd2 && descriptor[1:0] != 2'd2 && !tall) begin
      plan_add(1, b, -1, descriptor | 32'hC, 1);
      tall = 1;
    end
  end
  if (!(wide && tall && both))
    fail("sizes case lacks a block for each descriptor error");
  plan_blocks(1, 0, 4);
  wait_idle(40000, "descriptor errors and traffic after them");
  ring_read_status(ring_lambda, status);
endtask

// Edges block 3, an ordinary 8x8 block, predicts differently under lambda 0 and 0x001000
localparam int GUARD_EDGES = 0;
localparam int GUARD_EDGES_L0 = 1;
localparam int GUARD_BLOCK = 3;

// Guard trials
int    answer_latency;
int    trial_errors;
int    trials_failed;
string trials_failed_list;

// Name the trial under way in failure reports
function automatic void trial_begin(input string label);
  trial = label;
  trial_errors = errors;
  note({"trial ", label});
endfunction

// List the trial if it failed
function automatic void trial_end();
  if (errors > trial_errors) begin
    trials_failed++;
    trials_failed_list = {trials_failed_list, " [", trial, "]"};
  end
  trial = "";
endfunction

// Raise desc_enable more than 6 clk_core cycles after rising clk_ring edge target
task automatic release_after(input longint target);
  real at;
  at = ring_edge_time + real'(target - ring_edge) * RING_PERIOD + 6.0 * core_period + 0.1;
  if (at < $realtime)
    fail($sformatf("bench: descriptors released %0.1f ns late", $realtime - at));
  else
    #(at - $realtime);
  desc_enable = 1;
endtask

// Reset the core for the minimum length a quarter clk_ring period after a rising clk_ring edge, so that
// the ring answers at a fixed edge after it; drive pattern from offset edges after that answer
task automatic guard_core_reset(input int offset, input string pattern, output longint start);
  @(posedge clk_ring);
  start = ring_edge;
  if (pattern.len() > 0)
    answer_edge = start + answer_latency;
  fork
    begin
      #(0.25 * RING_PERIOD);
      rst_core_n = 1'b0;
      core_pin_rise_time = FOREVER;
      note($sformatf("rst_core_n low for 8 cycles after clk_ring edge %0d", start));
      repeat (8) @(posedge clk_core);
      #(0.3 * core_period);
      rst_core_n = 1'b1;
      core_pin_rise_time = $realtime;
    end
    if (pattern.len() > 0) begin
      ring_wait_before(start + answer_latency + offset);
      ring_drive(pattern);
    end
  join
endtask

// Update inside the guard of a taken update
task automatic guard_trial_update(input int offset);
  logic [47:0] seen;
  longint first;
  string pattern;
  trial_begin($sformatf("update +%0d", offset));

  // Clear the counters, so that the status word is 0 once it has crossed
  pulse_core_reset(8, random_phase());
  wait_answer(2000);
  while ($realtime < core_pin_rise_time + 33.0 * RING_PERIOD)
    @(posedge clk_core);
  status_known = 1;
  status_word = 48'h0;

  // Take an update of 0x001000 at edge first, shift ones, and update again at first + offset
  ring_shift_word({24'h0, RESET_LAMBDA}, seen);
  ring_wait_safe();
  first = ring_edge + 1;
  pattern = "u";
  repeat (offset - 1)
    pattern = {pattern, "1"};
  pattern = {pattern, "u"};
  ring_drive(pattern);
  if (guard_start_edge != first || !waiting)
    fail($sformatf("bench: no update waiting after the update taken at edge %0d", first));

  // Expect the status word 0 in SR, and lambda 0 from it in the block loaded after the guard
  ring_lambda = 24'h0;
  desc_enable = 0;
  plan_add(GUARD_EDGES_L0, GUARD_BLOCK);
  fork
    begin
      ring_shift_word({24'h0, RESET_LAMBDA}, seen);
      if (seen !== 48'h0)
        fail($sformatf("SR shifted out %h after the update at edge %0d, expected the status word 0", seen, first + offset));
    end
    release_after(first + 8);
  join
  wait_idle(20000, "block after an update inside the guard of a taken update");
  status_known = 0;
  trial_end();
endtask

// Time the ring's answer after a core reset that starts at a fixed point of clk_ring
task automatic guard_calibrate();
  logic [47:0] status;
  longint start;
  ring_read_status(ring_lambda, status);
  ring_wait_safe();
  guard_core_reset(0, "", start);
  wait_answer(2000);
  answer_latency = answer_seen_edge - start;
  note($sformatf("the core's copy after the reset followed the answer at clk_ring edge %0d, %0d edges after the reset started, by %0.1f ns",
                 answer_seen_edge, answer_latency, answer_seen_gap));
  if (answer_seen_gap > 8.0 * core_period || answer_latency < 1 || answer_latency > 12)
    fail("bench: cannot tell the clk_ring edge at which the ring answered the core");
endtask

// Update inside the guard of the ring's answer to the core's request
task automatic guard_trial_answer(input int offset);
  logic [47:0] counters;
  logic [47:0] seen;
  longint start;
  trial_begin($sformatf("answer +%0d", offset));

  // Hold lambda 0 and settled counters, with 0x001000 in SR for the update
  ring_read_status(24'h0, counters);
  ring_lambda = 24'h0;
  ring_shift_word({24'h0, RESET_LAMBDA}, seen);
  ring_wait_safe();
  guard_core_reset(offset, "u", start);

  // Expect a status word in SR, and 0x001000 in the block loaded after the guard
  ring_lambda = RESET_LAMBDA;
  desc_enable = 0;
  plan_add(GUARD_EDGES, GUARD_BLOCK);
  fork
    begin
      ring_shift_word({24'h0, RESET_LAMBDA}, seen);
      if (seen !== counters && seen !== 48'h0)
        fail($sformatf("SR shifted out %h after the update at edge %0d, expected the status word from before the core reset (%h) or the cleared one (0)",
                       seen, answer_edge + offset, counters));
    end
    release_after(answer_edge + 8);
  join
  wait_idle(20000, "block after an update inside the guard of an answer");
  answer_edge = -1;
  trial_end();
endtask

// Update inside the guard of the announce after a ring reset
task automatic guard_trial_announce(input int offset);
  logic [47:0] counters;
  logic [47:0] seen;
  longint first;
  string pattern;
  trial_begin($sformatf("announce +%0d", offset));

  // Reset the ring; it announces at edge 3 after the pin rises
  ring_read_status(ring_lambda, counters);
  pulse_ring_reset(8, random_phase());
  first = ring_edge + 3;
  ring_lambda = RESET_LAMBDA;

  // Shift ones from the announce on, then update; SR was cleared, so the update carries lambda 0
  pattern = "";
  repeat (offset)
    pattern = {pattern, "1"};
  pattern = {pattern, "u"};
  ring_wait_before(first);
  ring_drive(pattern);
  if (announce_edge != first || !waiting)
    fail($sformatf("bench: no update waiting after the announce expected at edge %0d", first));

  // Expect a status word in SR, and lambda 0 in the block loaded after the guard
  ring_lambda = 24'h0;
  desc_enable = 0;
  plan_add(GUARD_EDGES_L0, GUARD_BLOCK);
  fork
    begin
      ring_shift_word({24'h0, RESET_LAMBDA}, seen);
      if (seen !== counters && seen !== 48'h0)
        fail($sformatf("SR shifted out %h after the update at edge %0d, expected the status word 0 or the counters (%h)",
                       seen, first + offset, counters));
    end
    release_after(first + 8);
  join
  wait_idle(20000, "block after an update inside the guard of the announce");
  trial_end();
endtask

// Two updates inside the guard of an answer: the last one reaches the shadow, and nothing before the guard expires
task automatic guard_trial_two();
  logic [47:0] status;
  logic [47:0] seen;
  longint start;
  int probe;
  real expiry;
  trial_begin("answer +2 and +5");

  // Clear the counters, so that the status word is 0 before and after the next core reset
  pulse_core_reset(8, random_phase());
  wait_answer(2000);
  ring_read_status(RESET_LAMBDA, status);
  ring_lambda = RESET_LAMBDA;
  status_known = 1;
  status_word = 48'h0;

  // Update with 0x400000 at offset 2, shift two ones, update with lambda 0 from the status word at offset 5
  ring_shift_word({24'h0, HIGH_LAMBDA}, seen);
  ring_wait_safe();
  guard_core_reset(2, "u11u", start);
  expiry = ring_edge_time + real'(answer_edge + 8 - ring_edge) * RING_PERIOD;

  // A probe block loaded before the guard expires keeps 0x001000; a block loaded after it takes lambda 0
  desc_enable = 0;
  probe = plan_len;
  plan_add(GUARD_EDGES, GUARD_BLOCK, GUARD_EDGES_L0);
  fork
    begin
      ring_shift_word({24'h0, RESET_LAMBDA}, seen);
      if (seen !== 48'h0)
        fail($sformatf("SR shifted out %h after the second update, expected the status word 0", seen));
    end
    begin
      release_after(answer_edge + 5);
      while (desc_ptr <= probe)
        @(posedge clk_core);
      desc_enable = 0;
      plan_add(GUARD_EDGES_L0, GUARD_BLOCK);
      release_after(answer_edge + 8);
    end
  join
  ring_lambda = 24'h0;
  wait_idle(20000, "blocks around two updates inside one guard");
  if (plan_match[probe] != GUARD_EDGES)
    fail("the probe block loaded inside the guard did not keep lambda 0x001000");
  if (plan_beat_time[probe] >= expiry)
    fail("bench: the probe block was loaded after the guard expired");
  status_known = 0;
  answer_edge = -1;
  trial_end();
endtask

// 13: an update in each ring cycle of the guard after a taken update, an answer and the announce
// It runs after test_ring_update in the run ring_update, since sign-off allows at most 12 runs.
task automatic test_ring_guard();
  logic [47:0] status;
  load_case(GUARD_EDGES, "edges");
  load_case(GUARD_EDGES_L0, "edges_l0");
  traffic_eager();
  if (error_limit < 100)
    error_limit = 100;
  trials_failed = 0;
  trials_failed_list = "";

  // Start with settled counters and a known last_solver_cycles
  plan_add(GUARD_EDGES, GUARD_BLOCK);
  wait_idle(20000, "first block");
  ring_read_status(ring_lambda, status);

  // Guard of a taken update
  for (int offset = 1; offset <= 7; offset++)
    guard_trial_update(offset);

  // Guard of the answer after a core reset
  guard_calibrate();
  for (int offset = 1; offset <= 7; offset++)
    guard_trial_answer(offset);

  // Guard of the announce after a ring reset
  for (int offset = 1; offset <= 7; offset++)
    guard_trial_announce(offset);

  // Two updates in one guard
  guard_trial_two();

  // Restore the reset lambda and check the counters
  write_lambda(RESET_LAMBDA);
  ring_read_status(ring_lambda, status);
  note($sformatf("%0d of 22 trials failed%s", trials_failed, trials_failed_list));
  if (trials_failed > 0)
    fail($sformatf("%0d of 22 trials failed:%s", trials_failed, trials_failed_list));
endtask
