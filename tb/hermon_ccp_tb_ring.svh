// Configuration ring driver and lambda model

// Shadow history, one entry per change at a clk_ring edge
int          shadow_count;
real         shadow_time  [HISTORY_DEPTH];
logic [24:0] shadow_value [HISTORY_DEPTH];

// Windows in which the core copies the shadow into its staging register
int  copy_count;
real copy_low  [HISTORY_DEPTH];
real copy_high [HISTORY_DEPTH];

// Ring model state
bit          ring_q1;
bit          ring_q2;
bit          ring_in_reset;
bit          ring_was_in_reset;
bit          ring_checks_on;
bit          ring_out_reported;
longint      ring_edge;
real         ring_edge_time;
longint      guard_until;
longint      guard_start_edge;
real         guard_end_time;
bit          announce_due;
longint      announce_edge;
bit          waiting;
logic [24:0] waiting_value;
logic [47:0] sr_model;
logic [47:0] sr_known;
int          updates_taken;
int          updates_waited;
real         last_update_time;
real         ring_pin_rise_time;
real         ring_reset_time;
logic [23:0] ring_lambda;

// Set by a test that knows when the ring answers the core's request, or which status word an update loads
longint      answer_edge;
bit          answer_due;
bit          status_known;
logic [47:0] status_word;

// Record a change of the shadow; bit 24 marks a value the bench cannot know
function automatic void shadow_change(input real at, input logic [24:0] value);
  if (shadow_count >= HISTORY_DEPTH) begin
    fail("shadow history is full");
    return;
  end
  shadow_time[shadow_count] = at;
  shadow_value[shadow_count] = value;
  shadow_count++;
endfunction

// Record a copy window; returns its index
function automatic int copy_window(input real low, input real high);
  if (copy_count >= HISTORY_DEPTH) begin
    fail("copy history is full");
    return 0;
  end
  copy_low[copy_count] = low;
  copy_high[copy_count] = high;
  copy_count++;
  return copy_count - 1;
endfunction

// Whether the shadow held lambda at some time in [low, high]
function automatic bit shadow_held(input logic [23:0] lambda, input real low, input real high);
  logic [24:0] current;
  current = {1'b0, RESET_LAMBDA};
  for (int i = 0; i < shadow_count; i++) begin
    if (shadow_time[i] <= low)
      current = shadow_value[i];
    else if (shadow_time[i] <= high && shadow_value[i] == {1'b0, lambda})
      return 1;
  end
  return current == {1'b0, lambda};
endfunction

// Whether a block transferred as a descriptor at low and first beat at high may use lambda
function automatic bit lambda_possible(input logic [23:0] lambda, input real low, input real high);
  bit any_before;
  bit superseded;

  // Copies surely made before the descriptor, not surely followed by another
  any_before = 0;
  for (int e = 0; e < copy_count; e++) begin
    if (copy_high[e] <= low) begin
      any_before = 1;
      superseded = 0;
      for (int f = 0; f < copy_count; f++)
        if (copy_low[f] > copy_high[e] && copy_high[f] <= low)
          superseded = 1;
      if (!superseded && shadow_held(lambda, copy_low[e], copy_high[e]))
        return 1;
    end
  end
  if (!any_before && lambda == RESET_LAMBDA)
    return 1;

  // Copies that may fall between descriptor and first beat
  for (int e = 0; e < copy_count; e++)
    if (copy_low[e] <= high && copy_high[e] > low)
      if (shadow_held(lambda, copy_low[e], copy_high[e] < high ? copy_high[e] : high))
        return 1;
  return 0;
endfunction

// Earliest time at which the next update reaches the shadow at once and meets no answer of unknown timing
function automatic real ring_safe_time();
  real safe;
  safe = guard_end_time + (waiting ? 9.0 : 1.0) * RING_PERIOD;
  if (core_pin_rise_time + 24.0 * RING_PERIOD > safe)
    safe = core_pin_rise_time + 24.0 * RING_PERIOD;
  if (ring_pin_rise_time + 24.0 * RING_PERIOD > safe)
    safe = ring_pin_rise_time + 24.0 * RING_PERIOD;
  return safe;
endfunction

// Follow the ring at each clk_ring edge
task automatic monitor_ring();
  ring_edge++;
  ring_edge_time = $realtime + PRE_EDGE;
  ring_in_reset = !ring_q2;

  // Note the internal reset
  if (ring_in_reset && !ring_was_in_reset) begin
    ring_checks_on = 1;
    ring_reset_time = $realtime;
    shadow_change($realtime, {1'b0, RESET_LAMBDA});
    if (answer_earliest > $realtime)
      answer_earliest = $realtime;
    note("ring reset in effect");

    // The update toggle returns to its reset value, which the core may see as a change
    void'(copy_window($realtime - 0.05, $realtime + 6.0 * core_period + 0.05));
  end

  // The ring answers the core only once out of reset
  if (!ring_in_reset && ring_was_in_reset && answer_open && answer_low < $realtime)
    answer_low = $realtime;

  // Check ring_out against the shift register model, once for each word loaded
  if (ring_checks_on && sr_known[0] && ring_out !== sr_model[0] && !ring_out_reported) begin
    ring_out_reported = 1;
    fail($sformatf("ring_out %b, expected %b (shift register bit 0, word %h)", ring_out, sr_model[0], sr_model));
  end

  // A request that a test timed is due from its edge on
  if (!ring_in_reset && ring_edge == answer_edge)
    answer_due = 1;

  // Apply the edge
  if (ring_in_reset) begin
    sr_model = 48'h0;
    sr_known = '1;
    ring_out_reported = 0;
    guard_until = 0;
    guard_end_time = $realtime;
    announce_due = 1;
    answer_due = 0;
    if (waiting)
      note("waiting ring update lost in the ring reset");
    waiting = 0;
  end
  else if (ring_update) begin
    take_update();
  end
  else begin
    if (ring_shift) begin
      sr_model = {ring_in, sr_model[47:1]};
      sr_known = {1'b1, sr_known[47:1]};
    end
    if (ring_edge >= guard_until) begin
      if (waiting) begin
        load_shadow(waiting_value);
        note(waiting_value[24] ? "waiting ring update reaches the shadow with an unknown word"
                               : $sformatf("waiting ring update reaches the shadow: lambda %h", waiting_value[23:0]));
      end
      else if (announce_due || answer_due) begin
        if (announce_due)
          announce_edge = ring_edge;
        start_guard();
        if (announce_due)
          void'(copy_window($realtime - 0.05, $realtime + 6.0 * core_period + 0.05));
        announce_due = 0;
        answer_due = 0;
      end
    end
  end

  // Synchronizer model
  ring_was_in_reset = ring_in_reset;
  ring_q2 = ring_q1;
  ring_q1 = rst_ring_n;
endtask

// Start the guard at this edge
function automatic void start_guard();
  guard_until = ring_edge + 8;
  guard_start_edge = ring_edge;
  guard_end_time = $realtime + 8.0 * RING_PERIOD;
endfunction

// Load the shadow at this edge; the copy told to the core also serves as a due answer or announce
function automatic void load_shadow(input logic [24:0] value);
  shadow_change($realtime, value);
  void'(copy_window($realtime - 0.05, $realtime + 6.0 * core_period + 0.05));
  if (answer_open && answer_earliest > $realtime)
    answer_earliest = $realtime;
  start_guard();
  announce_due = 0;
  answer_due = 0;
  waiting = 0;
  last_update_time = $realtime;
endfunction

// Take an update at this edge: SR takes the status word, and the old SR[23:0] goes to the shadow or waits
task automatic take_update();
  logic [24:0] value;
  string replacing;
  if (answer_edge < 0 && $realtime > answer_low && $realtime < answer_end + 11.0 * RING_PERIOD)
    fail("bench: ring update where the guard of an answer to the core may run");
  value = &sr_known[23:0] ? {1'b0, sr_model[23:0]} : {1'b1, 24'h0};
  sr_model = status_word;
  sr_known = status_known ? '1 : '0;
  ring_out_reported = 0;
  updates_taken++;
  status_time = $realtime;
  if (ring_edge >= guard_until) begin
    load_shadow(value);
    note(value[24] ? "ring update taken with an unknown word" : $sformatf("ring update taken: lambda %h", value[23:0]));
  end
  else begin
    replacing = "";
    if (waiting)
      replacing = ", replacing a waiting one";
    note(value[24] ? $sformatf("ring update waits until edge %0d with an unknown word%s", guard_until, replacing)
                   : $sformatf("ring update waits until edge %0d: lambda %h%s", guard_until, value[23:0], replacing));
    waiting = 1;
    waiting_value = value;
    updates_waited++;
  end
endtask

// Shift random bits through the ring
task automatic ring_shift_random(input int count);
  for (int i = 0; i < count; i++) begin
    @(negedge clk_ring);
    ring_shift = 1'b1;
    ring_in = $urandom_range(1, 0);
  end
  @(negedge clk_ring);
  ring_shift = 1'b0;
  ring_in = 1'b0;
endtask

// Shift a word through the ring, bit 0 first, and return what came out
task automatic ring_shift_word(input logic [47:0] word, output logic [47:0] seen);
  for (int i = 0; i < 48; i++) begin
    @(negedge clk_ring);
    seen[i] = ring_out;
    ring_shift = 1'b1;
    ring_in = word[i];
  end
  @(negedge clk_ring);
  ring_shift = 1'b0;
  ring_in = 1'b0;
endtask

// Wait at a falling clk_ring edge until an update reaches the shadow at once
task automatic ring_wait_safe();
  @(negedge clk_ring);
  while ($realtime < ring_safe_time())
    @(negedge clk_ring);
endtask

// Pulse ring_update for one cycle once it reaches the shadow at once
task automatic ring_pulse_update();
  ring_wait_safe();
  ring_update = 1'b1;
  @(negedge clk_ring);
  ring_update = 1'b0;
endtask

// Return at the falling clk_ring edge just before rising edge target; call it two edges ahead or more
task automatic ring_wait_before(input longint target);
  @(posedge clk_ring);
  while (ring_edge < target - 1)
    @(posedge clk_ring);
  if (ring_edge != target - 1)
    fail($sformatf("bench: clk_ring edge %0d already passed", target));
  @(negedge clk_ring);
endtask

// Drive a character a rising clk_ring edge from a falling edge on: u update, 1 shift in a one, - idle
task automatic ring_drive(input string pattern);
  for (int i = 0; i < pattern.len(); i++) begin
    ring_update = pattern[i] == "u";
    ring_shift = pattern[i] == "1";
    ring_in = pattern[i] == "1";
    @(negedge clk_ring);
  end
  ring_update = 1'b0;
  ring_shift = 1'b0;
  ring_in = 1'b0;
endtask

// Shift in lambda and update; returns the word that was in SR and the time it was captured
task automatic ring_access(input logic [23:0] lambda, output logic [47:0] seen, output real captured);
  captured = status_time;
  ring_shift_word({24'h0, lambda}, seen);
  ring_pulse_update();
endtask

// Write lambda
task automatic write_lambda(input logic [23:0] lambda);
  logic [47:0] seen;
  real captured;
  ring_access(lambda, seen, captured);
  ring_lambda = lambda;
  note($sformatf("lambda %h written", lambda));
endtask

// Read the status at an idle moment while keeping lambda
task automatic ring_read_status(input logic [23:0] lambda, output logic [47:0] status);
  logic [47:0] seen;
  real captured;
  ring_access(lambda, seen, captured);
  ring_access(lambda, status, captured);
  check_status(status, captured, 1);
endtask

// Pulse the ring reset pin for a number of clk_ring cycles
task automatic pulse_ring_reset(input int cycles, input real phase);
  @(posedge clk_ring);
  #(phase * RING_PERIOD);
  rst_ring_n = 1'b0;
  ring_pin_rise_time = FOREVER;
  note($sformatf("rst_ring_n low for %0d cycles", cycles));
  repeat (cycles) @(posedge clk_ring);
  #(phase * RING_PERIOD);
  rst_ring_n = 1'b1;
  ring_pin_rise_time = $realtime;
endtask
