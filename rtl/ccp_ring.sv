// Configuration ring and its crossings

module ccp_ring (
  input  logic        clk_ring,
  input  logic        ring_reset,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic [47:0] status,
  output logic        need,
  output logic [23:0] lambda
);

  localparam logic [23:0] LAMBDA_RESET = 24'h001000;

  // Ring events are at least this many ring cycles apart
  localparam logic [3:0] GUARD_CYCLES = 4'd8;

  // Ring side
  logic [47:0] shift_q;
  logic [23:0] shadow_q;
  logic [3:0]  guard_q;
  logic        upd_q;
  logic        announce_q;
  logic        need_ring;
  logic        waiting_q;
  logic [23:0] waiting_value_q;
  logic        guard_expired;
  logic        take_update;
  logic        take_waiting;
  logic        copy_start;
  logic        stg_ring;
  logic        stg_prev_q;
  logic [1:0]  status_pipe_q;
  logic [47:0] status_ring_q;
  logic        ack_q;

  // Core side
  logic        upd_core;
  logic        upd_prev_q;
  logic [2:0]  upd_wait_q;
  logic        upd_change;
  logic [1:0]  copy_pipe_q;
  logic        need_q;
  logic [23:0] lambda_q;
  logic        ack_core;
  logic        stg_q;
  logic [47:0] hold_q;
  logic [6:0]  status_wait_q;

  // Bring the core request and status toggle to the ring clock
  ccp_sync #(.WIDTH(1)) u_need_sync (
    .clk(clk_ring),
    .rst(ring_reset),
    .in(need_q),
    .out(need_ring)
  );

  ccp_sync #(.WIDTH(1)) u_stg_sync (
    .clk(clk_ring),
    .rst(ring_reset),
    .in(stg_q),
    .out(stg_ring)
  );

  // Decide what the shadow does at this edge
  assign guard_expired = guard_q == 4'd0;
  assign take_update = ring_update && guard_expired;
  assign take_waiting = guard_expired && waiting_q;

  // A waiting update also serves as the answer or the announce
  assign copy_start = guard_expired && (ring_update || waiting_q || need_ring || announce_q);

  // Load status on every update, otherwise shift
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shift_q <= 48'd0;
    end else if (ring_update) begin
      shift_q <= status_ring_q;
    end else if (ring_shift) begin
      shift_q <= {ring_in, shift_q[47:1]};
    end
  end

  assign ring_out = shift_q[0];

  // Hold an update that meets the guard until the guard expires
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= !guard_expired && (ring_update || waiting_q);
    end
  end

  // Keep each update's value without a reset, since it is read only behind the flag
  always_ff @(posedge clk_ring) begin
    if (ring_update) begin
      waiting_value_q <= shift_q[23:0];
    end
  end

  // Take the new value, else the waiting one
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      shadow_q <= LAMBDA_RESET;
    end else if (take_update) begin
      shadow_q <= shift_q[23:0];
    end else if (take_waiting) begin
      shadow_q <= waiting_value_q;
    end
  end

  // Flip the update toggle whenever the core must copy the shadow
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      upd_q <= 1'b0;
      announce_q <= 1'b1;
      guard_q <= 4'd0;
    end else if (copy_start) begin
      upd_q <= ~upd_q;
      announce_q <= 1'b0;
      guard_q <= GUARD_CYCLES - 4'd1;
    end else if (!guard_expired) begin
      guard_q <= guard_q - 4'd1;
    end
  end

  // Load the ring status two ring cycles after the status toggle moves
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      stg_prev_q <= 1'b0;
      status_pipe_q <= 2'd0;
      ack_q <= 1'b0;
      status_ring_q <= 48'd0;
    end else begin
      stg_prev_q <= stg_ring;
      status_pipe_q <= {status_pipe_q[0], stg_ring != stg_prev_q};
      if (status_pipe_q[1]) begin
        status_ring_q <= hold_q;
        ack_q <= stg_prev_q;
      end
    end
  end

  // Bring the update toggle and the acknowledge to the core clock
  ccp_sync #(.WIDTH(1)) u_upd_sync (
    .clk(clk_core),
    .rst(core_reset),
    .in(upd_q),
    .out(upd_core)
  );

  ccp_sync #(.WIDTH(1)) u_ack_sync (
    .clk(clk_core),
    .rst(core_reset),
    .in(ack_q),
    .out(ack_core)
  );

  // Track the toggle without detecting for four cycles after reset
  assign upd_change = upd_wait_q[2] && upd_core != upd_prev_q;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      upd_prev_q <= 1'b0;
      upd_wait_q <= 3'd0;
      copy_pipe_q <= 2'd0;
    end else begin
      upd_prev_q <= upd_core;
      if (!upd_wait_q[2]) begin
        upd_wait_q <= upd_wait_q + 3'd1;
      end
      copy_pipe_q <= {copy_pipe_q[0], upd_change};
    end
  end

  // Copy the static shadow two cycles after the change and drop the request
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      need_q <= 1'b1;
      lambda_q <= LAMBDA_RESET;
    end else if (copy_pipe_q[1]) begin
      need_q <= 1'b0;
      lambda_q <= shadow_q;
    end
  end

  assign need = need_q;
  assign lambda = lambda_q;

  // Count 64 cycles out of reset before the first status copy
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      status_wait_q <= 7'd0;
    end else if (!status_wait_q[6]) begin
      status_wait_q <= status_wait_q + 7'd1;
    end
  end

  // Send the live status when the ring has acknowledged the last copy
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      stg_q <= 1'b0;
    end else if (status_wait_q[6] && stg_q == ack_core) begin
      stg_q <= ~stg_q;
    end
  end

  // The ring may still read the copy after a core reset, so it is never reset
  always_ff @(posedge clk_core) begin
    if (!core_reset && status_wait_q[6] && stg_q == ack_core) begin
      hold_q <= status;
    end
  end

endmodule
