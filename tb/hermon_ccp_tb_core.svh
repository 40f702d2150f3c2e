// Stream sources, prediction sink and core-side checks

// Prediction sink modes
localparam int PRED_ALWAYS = 0;
localparam int PRED_RANDOM = 1;
localparam int PRED_HOLD = 2;

// Traffic policy
bit sample_enable;
int sample_gap_pct;
int sample_long_rate;
bit desc_enable;
int desc_gap_pct;
int desc_long_rate;
int desc_ahead;
bit desc_force;
int pred_mode;
int pred_pct;
int pred_long_rate;
bit check_s1_rate;

// Source and sink positions in the plan
int desc_ptr;
int beat_ptr;
int beat_index;
int pred_ptr;
int pred_index;
bit sample_taken;
bit desc_taken;
bit sample_flush;
bit desc_flush;
int sample_gap;
int desc_gap;
int pred_stall;

// Core reset synchronizer model and port checks
bit          core_q1;
bit          core_q2;
bit          core_in_reset;
bit          core_was_in_reset;
bit          core_checks_on;
bit          pred_hold;
logic [19:0] pred_held;
longint      last_sample_edge;
longint      last_desc_edge;
longint      last_pred_edge;
int          core_resets_seen;
int          desc_blocked_in_reset;
int          queue_empty_cycles;

// Copy request after a core reset
bit answer_open;
real answer_earliest;
bit answer_late;
longint answer_seen_edge;
real answer_seen_gap;
bit watch_sample_rise;
int first_desc_access;
int first_sample_access;

// Moment with all three streams moving, for the handshake run
bit     moment_armed;
bit     moment_found;
longint moment_edge;

// Block check
bit block_failed;
int block_mismatches;
int blocks_mismatched;
bit option_ok   [2];
int option_slot [2];
int option_used [2];

// Status counters since the last core reset
real epoch_start;
int  done_count;
real done_time [PLAN_DEPTH];
int  model_stream_errors;
int  model_fallbacks;
int  model_saturations;
int  model_desc_errors;
int  solver_cycles_ref;
int  solver_reads;

// Set every signal and bench variable
task automatic initialize_bench();
  clk_core = 1'b0;
  clk_ring = 1'b0;
  rst_core_n = 1'b0;
  rst_ring_n = 1'b0;
  sample_valid = 1'b0;
  sample_data = 64'h0;
  desc_valid = 1'b0;
  desc_data = 32'h0;
  pred_ready = 1'b0;
  ring_in = 1'b0;
  ring_shift = 1'b0;
  ring_update = 1'b0;
  scan_en = 1'b0;
  scan_in = 16'h0;
  errors = 0;
  error_limit = 6;
  trial = "";
  finishing = 0;
  cycle = 0;
  core_pin_rise_time = FOREVER;
  ring_pin_rise_time = FOREVER;
  answer_low = FOREVER;
  answer_end = -FOREVER;
  status_time = -FOREVER;
  plan_len = 0;
  cfg_next = 0;
  foreach (slot_blocks[i]) slot_blocks[i] = 0;
  shadow_count = 0;
  copy_count = 0;
  ring_q1 = 1;
  ring_q2 = 1;
  ring_in_reset = 0;
  ring_was_in_reset = 0;
  ring_checks_on = 0;
  ring_out_reported = 0;
  ring_edge = 0;
  ring_edge_time = -FOREVER;
  guard_until = 0;
  guard_start_edge = -1;
  guard_end_time = -FOREVER;
  announce_due = 0;
  announce_edge = -1;
  waiting = 0;
  waiting_value = 25'h0;
  sr_model = 48'h0;
  sr_known = 48'h0;
  updates_taken = 0;
  updates_waited = 0;
  answer_edge = -1;
  answer_due = 0;
  status_known = 0;
  status_word = 48'h0;
  last_update_time = -FOREVER;
  ring_reset_time = -FOREVER;
  ring_lambda = RESET_LAMBDA;
  sample_enable = 0;
  sample_gap_pct = 0;
  sample_long_rate = 0;
  desc_enable = 0;
  desc_gap_pct = 0;
  desc_long_rate = 0;
  desc_ahead = 0;
  desc_force = 0;
  pred_mode = PRED_ALWAYS;
  pred_pct = 100;
  pred_long_rate = 0;
  check_s1_rate = 0;
  desc_ptr = 0;
  beat_ptr = 0;
  beat_index = 0;
  pred_ptr = 0;
  pred_index = 0;
  sample_taken = 0;
  desc_taken = 0;
  sample_flush = 0;
  desc_flush = 0;
  sample_gap = 0;
  desc_gap = 0;
  pred_stall = 0;
  core_q1 = 1;
  core_q2 = 1;
  core_in_reset = 0;
  core_was_in_reset = 0;
  core_checks_on = 0;
  pred_hold = 0;
  pred_held = 20'h0;
  last_sample_edge = 0;
  last_desc_edge = 0;
  last_pred_edge = 0;
  core_resets_seen = 0;
  desc_blocked_in_reset = 0;
  queue_empty_cycles = 0;
  answer_open = 0;
  answer_earliest = -FOREVER;
  answer_late = 0;
  answer_seen_edge = -1;
  answer_seen_gap = 0.0;
  watch_sample_rise = 0;
  first_desc_access = 0;
  first_sample_access = 0;
  moment_armed = 0;
  moment_found = 0;
  moment_edge = 0;
  block_failed = 0;
  block_mismatches = 0;
  blocks_mismatched = 0;
  option_ok[0] = 0;
  option_ok[1] = 0;
  option_slot[0] = -1;
  option_slot[1] = -1;
  option_used[0] = 0;
  option_used[1] = 0;
  epoch_start = 0.0;
  done_count = 0;
  model_stream_errors = 0;
  model_fallbacks = 0;
  model_saturations = 0;
  model_desc_errors = 0;
  solver_cycles_ref = 0;
  solver_reads = 0;
endtask

// Gap before the next item; long_rate is in units of 1/10000
function automatic int draw_gap(input int percent, input int long_rate);
  if (long_rate > 0 && $urandom_range(9999, 0) < long_rate)
    return $urandom_range(2000, 100);
  if (percent > 0 && $urandom_range(99, 0) < percent)
    return $urandom_range(6, 1);
  return 0;
endfunction

// Sample source
function automatic void drive_sample();
  int gap;
  if (sample_flush) begin
    sample_flush = 0;
    sample_taken = 1;
  end
  if (sample_valid && !sample_taken)
    return;
  sample_taken = 0;
  sample_valid = 1'b0;
  if (sample_gap > 0) begin
    sample_gap--;
    return;
  end
  if (!sample_enable || beat_ptr >= plan_len)
    return;
  gap = draw_gap(sample_gap_pct, sample_long_rate);
  if (gap > 0) begin
    sample_gap = gap - 1;
    return;
  end
  sample_data = plan_beat(beat_ptr, beat_index);
  sample_valid = 1'b1;
endfunction

// Descriptor source; desc_ahead limits descriptors beyond the block being loaded
function automatic void drive_desc();
  int gap;
  if (desc_flush) begin
    desc_flush = 0;
    desc_taken = 1;
  end
  if (desc_valid && !desc_taken)
    return;
  desc_taken = 0;
  desc_valid = 1'b0;
  if (desc_gap > 0) begin
    desc_gap--;
    return;
  end
  if (!desc_enable || desc_ptr >= plan_len)
    return;
  if (!desc_force) begin
    if (desc_ahead > 0 && desc_ptr - beat_ptr >= desc_ahead)
      return;
    gap = draw_gap(desc_gap_pct, desc_long_rate);
    if (gap > 0) begin
      desc_gap = gap - 1;
      return;
    end
  end
  desc_force = 0;
  desc_data = plan_desc[desc_ptr];
  desc_valid = 1'b1;
endfunction

// Prediction sink
function automatic void drive_pred();
  case (pred_mode)
    PRED_HOLD: pred_ready = 1'b0;
    PRED_RANDOM: begin
      if (pred_stall > 0) begin
        pred_stall--;
        pred_ready = 1'b0;
      end
      else if (pred_long_rate > 0 && $urandom_range(9999, 0) < pred_long_rate) begin
        pred_stall = $urandom_range(3000, 200);
        pred_ready = 1'b0;
      end
      else begin
        pred_ready = $urandom_range(99, 0) < pred_pct;
      end
    end
    default: pred_ready = 1'b1;
  endcase
endfunction

// Drive every core input for the next edge
task automatic drive_core();
  drive_sample();
  drive_desc();
  drive_pred();
endtask

// Restart the streams at the oldest unfinished block
function automatic void core_reset_entered();
  core_checks_on = 1;
  core_resets_seen++;
  note($sformatf("core reset in effect; streams restart at plan entry %0d", pred_ptr));
  desc_ptr = pred_ptr;
  beat_ptr = pred_ptr;
  beat_index = 0;
  pred_index = 0;
  block_failed = 0;
  block_mismatches = 0;
  sample_flush = 1;
  desc_flush = 1;
  sample_gap = 0;
  desc_gap = 0;
  desc_force = 0;
  epoch_start = $realtime;
  done_count = 0;
  model_stream_errors = 0;
  model_fallbacks = 0;
  model_saturations = 0;
  model_desc_errors = 0;

  // Bound the ring's answer by its request synchronizer and by the guard of the last update
  if (!answer_open) begin
    answer_earliest = -FOREVER;
    if (ring_checks_on && !ring_in_reset && !announce_due && rst_ring_n
        && $realtime > answer_end + 4.0 * RING_PERIOD) begin
      answer_earliest = $realtime + 2.0 * RING_PERIOD;
      if (last_update_time + 8.0 * RING_PERIOD > answer_earliest)
        answer_earliest = last_update_time + 8.0 * RING_PERIOD;
    end
  end

  // The ring cannot see the request sooner than one clk_ring period later
  answer_open = 1;
  answer_late = 0;
  answer_low = $realtime + RING_PERIOD;
  answer_end = FOREVER;
  watch_sample_rise = 1;
endfunction

// Descriptor transfer
function automatic void commit_desc();
  if (desc_ptr >= plan_len || desc_data !== plan_desc[desc_ptr]) begin
    fail("bench: descriptor source out of step");
    return;
  end
  plan_port_time[desc_ptr] = $realtime;
  if (desc_error_of(plan_desc[desc_ptr]) && model_desc_errors < 63)
    model_desc_errors++;
  desc_ptr++;
  desc_taken = 1;
  last_desc_edge = cycle;
endfunction

// Sample beat transfer
function automatic void commit_sample();
  int beats;
  sample_taken = 1;
  last_sample_edge = cycle;
  if (beat_ptr >= plan_len) begin
    fail("sample beat accepted beyond the plan");
    return;
  end
  beats = beats_of(plan_desc[beat_ptr]);
  if (beat_index == 0) begin
    if (desc_ptr <= beat_ptr)
      fail($sformatf("first beat of plan entry %0d accepted before its descriptor", beat_ptr));
    plan_beat_time[beat_ptr] = $realtime;
    plan_first_beat[beat_ptr] = cycle;
  end
  beat_index++;
  if (beat_index == beats) begin
    plan_last_beat[beat_ptr] = cycle;
    if (check_s1_rate && cycle - plan_first_beat[beat_ptr] != beats - 1)
      fail($sformatf("sample_ready fell inside plan entry %0d: %0d beats took %0d cycles",
                     beat_ptr, beats, cycle - plan_first_beat[beat_ptr] + 1));
    beat_ptr++;
    beat_index = 0;
  end
endfunction

// Lambdas that a block may use, for failure reports
function automatic string lambda_note(input int entry);
  string text;
  int slot;
  text = $sformatf("; descriptor at %0.1f ns, first beat at %0.1f ns, lambda", plan_port_time[entry], plan_beat_time[entry]);
  for (int k = 0; k < 2; k++) begin
    slot = k == 0 ? plan_slot[entry] : plan_alt[entry];
    if (slot >= 0)
      text = {text, $sformatf(" %h %s", slot_lambda[slot][plan_block[entry]],
                              lambda_possible(slot_lambda[slot][plan_block[entry]], plan_port_time[entry],
                                              plan_beat_time[entry]) ? "allowed" : "excluded")};
  end
  return text;
endfunction

// Choose the vector sets that the block's lambda allows
function automatic void start_block(input int entry);
  int block;
  block = plan_block[entry];
  option_slot[0] = plan_slot[entry];
  option_slot[1] = plan_alt[entry];
  block_failed = 0;
  block_mismatches = 0;
  if (beat_ptr <= entry)
    fail($sformatf("prediction of plan entry %0d before all its beats were accepted", entry));
  plan_first_pred[entry] = cycle;

  // A block on the default set predicts the same pair whatever lambda it took
  if (plan_default[entry]) begin
    option_ok[0] = 1;
    option_ok[1] = 0;
    return;
  end
  for (int k = 0; k < 2; k++)
    option_ok[k] = option_slot[k] >= 0
                   && lambda_possible(slot_lambda[option_slot[k]][block], plan_port_time[entry], plan_beat_time[entry]);
  if (!option_ok[0] && !option_ok[1]) begin
    block_failed = 1;
    fail($sformatf("bench: no vector set of plan entry %0d (%s block %0d) has a lambda the block may use",
                   entry, slot_name[plan_slot[entry]], block));
  end
endfunction

// Prediction transfer
function automatic void commit_pred();
  int entry;
  int block;
  int width;
  bit any;
  logic [19:0] expected [2];
  last_pred_edge = cycle;
  entry = pred_ptr;
  if (entry >= plan_len) begin
    fail($sformatf("prediction %h with no block outstanding", pred_data));
    return;
  end
  block = plan_block[entry];
  if (pred_index == 0)
    start_block(entry);

  // Compare with every vector set still in the running
  any = 0;
  for (int k = 0; k < 2; k++) begin
    expected[k] = 20'h0;
    if (option_slot[k] >= 0)
      expected[k] = plan_default[entry] ? DEFAULT_PRED : option_pred(option_slot[k], block, pred_index);
    if (option_ok[k]) begin
      if (pred_data !== expected[k])
        option_ok[k] = 0;
      else
        any = 1;
    end
  end
  if (!any)
    block_mismatches++;
  if (!any && !block_failed) begin
    block_failed = 1;
    width = size_of(plan_desc[entry][1:0]);
    fail($sformatf("plan entry %0d (%s block %0d) position x=%0d y=%0d: got Cr %0d Cb %0d, expected Cr %0d Cb %0d%s%s",
                   entry, slot_name[plan_slot[entry]], block, pred_index % width, pred_index / width,
                   pred_data[19:10], pred_data[9:0], expected[0][19:10], expected[0][9:0],
                   option_slot[1] >= 0 ? $sformatf(" or Cr %0d Cb %0d from %s",
                                                   expected[1][19:10], expected[1][9:0], slot_name[option_slot[1]]) : "",
                   lambda_note(entry)));
  end

  // Close the block
  pred_index++;
  if (pred_index == preds_of(plan_desc[entry]))
    complete_block(entry);
endfunction

// Count a finished block
function automatic void complete_block(input int entry);
  int matched;
  logic [3:0] flags;
  string expected_set;
  matched = option_ok[0] ? option_slot[0] : option_slot[1];
  if (block_failed || matched < 0)
    matched = plan_slot[entry];
  plan_match[entry] = matched;
  if (plan_alt[entry] >= 0)
    option_used[matched == plan_slot[entry] ? 0 : 1]++;
  flags = entry_flags(entry, matched);
  if (block_mismatches > 0) begin
    blocks_mismatched++;
    expected_set = plan_default[entry] ? "the default set" : "the vectors";
    note($sformatf("mismatch summary: plan entry %0d (%s block %0d): %0d of %0d predictions differ from %s",
                   entry, slot_name[plan_slot[entry]], plan_block[entry], block_mismatches,
                   preds_of(plan_desc[entry]), expected_set));
  end
  done_time[done_count % PLAN_DEPTH] = $realtime;
  done_count++;
  if (flags[3] && model_stream_errors < 255)
    model_stream_errors++;
  if (flags[0] && model_fallbacks < 255)
    model_fallbacks++;
  if (flags[1] && model_saturations < 255)
    model_saturations++;
  pred_ptr++;
  pred_index = 0;
  block_failed = 0;
  block_mismatches = 0;
endfunction

// Follow the core ports just before each clk_core edge
task automatic monitor_core();
  bit just_out;
  bit sample_move;
  bit desc_move;
  bit pred_move;
  real reset_end;
  cycle++;
  core_in_reset = !core_q2;
  just_out = !core_in_reset && core_was_in_reset;
  if (core_in_reset && !core_was_in_reset)
    core_reset_entered();

  // Flags stay low from edge 2 after the fall until edge 3 after the rise
  if (core_checks_on && (core_in_reset || just_out) && (sample_ready || desc_ready || pred_valid))
    fail($sformatf("handshake flag high while the core is in reset: sample_ready %b desc_ready %b pred_valid %b",
                   sample_ready, desc_ready, pred_valid));

  // An offered prediction stays until it is taken
  if (pred_hold && !core_in_reset) begin
    if (!pred_valid)
      fail("pred_valid fell without a transfer");
    else if (pred_data !== pred_held)
      fail($sformatf("pred_data changed from %h to %h without a transfer", pred_held, pred_data));
  end

  // Flags with nothing behind them
  if (core_checks_on && !core_in_reset && !just_out) begin
    if (sample_ready && beat_index == 0 && desc_ptr <= beat_ptr)
      fail("sample_ready high with no descriptor for the next block");
    if (pred_valid && pred_ptr >= desc_ptr)
      fail("pred_valid high with no block outstanding");
    queue_empty_cycles = desc_ptr > beat_ptr + (beat_index > 0) || answer_open ? 0 : queue_empty_cycles + 1;
    if (queue_empty_cycles > 2 && !desc_ready)
      fail("desc_ready low with the descriptor queue empty");
  end
  else begin
    queue_empty_cycles = 0;
  end

  // Transfers at the coming edge
  sample_move = sample_valid && sample_ready;
  desc_move = desc_valid && desc_ready;
  pred_move = pred_valid && pred_ready;
  if (core_checks_on) begin
    if (core_in_reset) begin
      if (sample_move || desc_move || pred_move)
        fail("transfer while the core is in reset");
      if (desc_valid && !desc_ready)
        desc_blocked_in_reset++;
    end
    else begin
      if (desc_move)
        commit_desc();
      if (sample_move)
        commit_sample();
      if (pred_move)
        commit_pred();
    end
  end

  // First flag rises after a core reset
  if (core_checks_on && !core_in_reset) begin
    if (answer_open && desc_ready) begin
      if ($realtime < answer_earliest)
        fail($sformatf("desc_ready rose %0.1f ns before the ring could answer the copy request",
                       answer_earliest - $realtime));
      answer_open = 0;
      answer_end = $realtime;
      void'(copy_window(answer_low, $realtime));

      // Find the clk_ring edge that the copy followed; a test that timed the answer expects that edge
      answer_seen_edge = ring_edge;
      answer_seen_gap = $realtime - ring_edge_time;
      if (answer_seen_gap < 0.0) begin
        answer_seen_edge--;
        answer_seen_gap += RING_PERIOD;
      end
      if (answer_edge >= 0 && (answer_seen_edge != answer_edge || answer_seen_gap > 8.0 * core_period))
        fail($sformatf("desc_ready rose %0.1f ns after clk_ring edge %0d, not within 8 clk_core cycles of the answer at edge %0d",
                       answer_seen_gap, answer_seen_edge, answer_edge));
      if (desc_valid)
        first_desc_access++;
      note(answer_earliest > 0.0 ? $sformatf("desc_ready up after the core reset, %0.1f ns after the earliest answer",
                                             $realtime - answer_earliest)
                                 : "desc_ready up after the core reset");
    end
    if (watch_sample_rise && sample_ready) begin
      watch_sample_rise = 0;
      if (sample_valid)
        first_sample_access++;
    end
    reset_end = core_pin_rise_time > ring_pin_rise_time ? core_pin_rise_time : ring_pin_rise_time;
    if (answer_open && !answer_late && rst_core_n && rst_ring_n
        && $realtime > reset_end + 12.0 * RING_PERIOD + 2.0 * core_period) begin
      answer_late = 1;
      fail("desc_ready still low 12 clk_ring cycles after the reset pins rose");
    end
  end

  // Find a moment with samples and predictions moving and room for a descriptor
  if (moment_armed && !core_in_reset && sample_move && pred_move && desc_ready && !desc_valid
      && desc_ptr < plan_len) begin
    moment_armed = 0;
    moment_found = 1;
    moment_edge = cycle;
  end

  // Next cycle's hold check and synchronizer model
  pred_hold = core_checks_on && pred_valid && !pred_ready && !core_in_reset;
  pred_held = pred_data;
  core_was_in_reset = core_in_reset;
  core_q2 = core_q1;
  core_q1 = rst_core_n;
endtask

// Completed blocks of this reset epoch up to a time
function automatic int done_by(input real at);
  int count;
  count = 0;
  for (int i = 0; i < done_count && i < PLAN_DEPTH; i++)
    if (done_time[i] <= at)
      count++;
  return count;
endfunction

// Check a status word captured at a taken update; full when every counter has settled
function automatic void check_status(input logic [47:0] status, input real captured, input bit full);
  int solver;
  int done;
  int low;
  int high;
  int flagged [4];
  logic [3:0] flags;
  real reset_end;
  solver = status[9:0];
  done = status[17:10];
  reset_end = core_pin_rise_time > ring_pin_rise_time ? core_pin_rise_time : ring_pin_rise_time;
  if (captured < reset_end + 32.0 * RING_PERIOD || captured < epoch_start) begin
    if (full)
      fail("bench: status read too soon after a reset");
    return;
  end

  // blocks_done, at most 16 clk_ring cycles old
  low = done_by(captured - 16.0 * RING_PERIOD - 2.0 * core_period);
  high = done_by(captured);
  if (!(((done - low) & 255) <= high - low))
    fail($sformatf("status blocks_done %0d, expected %0d to %0d", done, low % 256, high % 256));

  // last_solver_cycles is one fixed value once a block is solved
  if (solver != 0) begin
    solver_reads++;
    if (solver_cycles_ref == 0) begin
      solver_cycles_ref = solver;
      note($sformatf("status last_solver_cycles %0d", solver));
    end
    else if (solver != solver_cycles_ref) begin
      fail($sformatf("status last_solver_cycles %0d, earlier %0d", solver, solver_cycles_ref));
    end
  end
  else if (low > 0) begin
    fail("status last_solver_cycles 0 after a solved block");
  end

  // Event counters
  if (full) begin
    if (status[25:18] != model_stream_errors)
      fail($sformatf("status stream_errors %0d, expected %0d", status[25:18], model_stream_errors));
    if (status[33:26] != model_fallbacks)
      fail($sformatf("status solver_fallbacks %0d, expected %0d", status[33:26], model_fallbacks));
    if (status[41:34] != model_saturations)
      fail($sformatf("status coef_saturations %0d, expected %0d", status[41:34], model_saturations));
    if (status[47:42] != model_desc_errors)
      fail($sformatf("status desc_errors %0d, expected %0d", status[47:42], model_desc_errors));
    if (high != done_count || low != high)
      fail("bench: full status check while blocks were still finishing");
    note($sformatf("status: solver %0d, done %0d, stream errors %0d, fallbacks %0d, saturations %0d, descriptor errors %0d",
                   solver, done, status[25:18], status[33:26], status[41:34], status[47:42]));
  end
  else begin
    flagged = '{0, 0, 0, 0};
    for (int e = pred_ptr; e < desc_ptr; e++) begin
      flags = entry_flags(e, plan_slot[e]);
      for (int f = 0; f < 4; f++)
        flagged[f] += flags[f];
    end
    if (status[25:18] > model_stream_errors + flagged[3]
        || status[33:26] > model_fallbacks + flagged[0]
        || status[41:34] > model_saturations + flagged[1]
        || status[47:42] > model_desc_errors)
      fail($sformatf("status counters %h above the blocks seen so far", status[47:18]));
  end
endfunction

// Wait until every planned block has returned its predictions
task automatic wait_idle(input int limit, input string what);
  longint last;
  last = cycle + limit;
  while (pred_ptr < plan_len) begin
    @(posedge clk_core);
    if (cycle > last) begin
      fail($sformatf("%s: no progress within %0d cycles (descriptors %0d, beats %0d.%0d, predictions %0d.%0d of %0d blocks)",
                     what, limit, desc_ptr, beat_ptr, beat_index, pred_ptr, pred_index, plan_len));
      finish_bench();
    end
  end
endtask

// Wait until a plan entry has returned some predictions
task automatic wait_preds(input int entry, input int index, input int limit);
  longint last;
  last = cycle + limit;
  while (pred_ptr < entry || (pred_ptr == entry && pred_index < index)) begin
    @(posedge clk_core);
    if (cycle > last) begin
      fail($sformatf("no prediction %0d of plan entry %0d within %0d cycles", index, entry, limit));
      finish_bench();
    end
  end
endtask

// Wait until a plan entry has had some beats accepted
task automatic wait_beats(input int entry, input int index, input int limit);
  longint last;
  last = cycle + limit;
  while (beat_ptr < entry || (beat_ptr == entry && beat_index < index)) begin
    @(posedge clk_core);
    if (cycle > last) begin
      fail($sformatf("no beat %0d of plan entry %0d within %0d cycles", index, entry, limit));
      finish_bench();
    end
  end
endtask

// Wait for desc_ready after a core reset
task automatic wait_answer(input int limit);
  longint last;
  last = cycle + limit;
  while (answer_open || core_in_reset || !rst_core_n) begin
    @(posedge clk_core);
    if (cycle > last) begin
      fail($sformatf("desc_ready did not rise within %0d cycles of a core reset", limit));
      finish_bench();
    end
  end
endtask

// Pulse the core reset pin for a number of clk_core cycles
task automatic pulse_core_reset(input int cycles, input real phase);
  @(posedge clk_core);
  #(phase * core_period);
  rst_core_n = 1'b0;
  core_pin_rise_time = FOREVER;
  note($sformatf("rst_core_n low for %0d cycles", cycles));
  repeat (cycles) @(posedge clk_core);
  #(phase * core_period);
  rst_core_n = 1'b1;
  core_pin_rise_time = $realtime;
endtask

// Assert the core reset at a phase after the last clk_core edge before a time
task automatic core_reset_near(input real at, input int cycles, input real phase);
  if (at > $realtime + 2.0 * core_period)
    #(at - $realtime - 2.0 * core_period);
  @(posedge clk_core);
  while ($realtime + core_period < at)
    @(posedge clk_core);
  #(phase * core_period);
  rst_core_n = 1'b0;
  core_pin_rise_time = FOREVER;
  note($sformatf("rst_core_n low for %0d cycles, %0.3f ns after the aimed time", cycles, $realtime - at));
  repeat (cycles) @(posedge clk_core);
  #(phase * core_period);
  rst_core_n = 1'b1;
  core_pin_rise_time = $realtime;
endtask

// Random phase away from the sampling point before the edge
function automatic real random_phase();
  return 0.05 + 0.85 * real'($urandom_range(1000, 0)) / 1000.0;
endfunction

// Eager sources and an always-ready sink
task automatic traffic_eager();
  sample_enable = 1;
  sample_gap_pct = 0;
  sample_long_rate = 0;
  desc_enable = 1;
  desc_gap_pct = 0;
  desc_long_rate = 0;
  desc_ahead = 0;
  pred_mode = PRED_ALWAYS;
endtask
