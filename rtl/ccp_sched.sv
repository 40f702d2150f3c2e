// Block scheduler and status counters

module ccp_sched (
  input  logic        clk,
  input  logic        rst,

  // Descriptor queue and configuration
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,
  input  logic        need,
  input  logic [23:0] lambda,

  // Load stage
  output logic        s1_start,
  output logic [1:0]  s1_wcode,
  output logic [1:0]  s1_hcode,
  output logic        s1_busy,
  input  logic        s1_done,
  input  logic        s1_stream_error,

  // Accumulate stage
  output logic        s2_start,
  output logic [1:0]  s2_wcode,
  output logic [1:0]  s2_hcode,
  output logic        s2_above,
  output logic        s2_left,
  output logic        s2_busy,
  input  logic        s2_reads_done,
  input  logic        s2_sums_ready,
  input  logic        s2_mat_we,
  input  logic        s2_mat_wlast,
  output logic        writeout_go,

  // Solve stage
  output logic        s3_start,
  output logic [23:0] s3_lambda,
  output logic        s3_use_default,
  output logic        s3_busy,
  output logic        s3_set,
  input  logic        s3_coef_valid,
  input  logic        s3_fallback,
  input  logic        s3_saturated,

  // Filter stage
  output logic        s4_start,
  output logic        s4_set,
  output logic [1:0]  s4_wcode,
  output logic [1:0]  s4_hcode,
  output logic        s4_busy,
  input  logic        s4_reads_done,
  input  logic        s4_done,

  // Bank owners
  output logic [3:0]  luma_own_s1,
  output logic [3:0]  luma_own_s2,
  output logic [3:0]  luma_own_s4,
  output logic [1:0]  chroma_own_s1,
  output logic [1:0]  chroma_own_s2,
  output logic [1:0]  matrix_own_s2,
  output logic [1:0]  matrix_own_s3,

  // Status word
  output logic [47:0] status
);

  // Descriptor fields
  localparam int DESC_WIDTH = 0;
  localparam int DESC_HEIGHT = 2;
  localparam int DESC_ABOVE = 4;
  localparam int DESC_LEFT = 5;

  // Blocks in flight, indexed by block number modulo 4
  logic [1:0]  slot_wcode_q [4];
  logic [1:0]  slot_hcode_q [4];
  logic        slot_above_q [4];
  logic        slot_left_q [4];
  logic [23:0] slot_lambda_q [4];
  logic [3:0]  loaded_q;
  logic [3:0]  solved_q;

  // Bank and coefficient set reservations
  logic [3:0] luma_held_q;
  logic [1:0] chroma_held_q;
  logic [1:0] coef_held_q;

  // Availability of the block being loaded
  logic s1_above_q;
  logic s1_left_q;

  // Stage block numbers modulo 4
  logic [1:0] s1_block_q;
  logic [1:0] s2_block_q;
  logic [1:0] s3_block_q;
  logic [1:0] s4_block_q;

  // Stage progress
  logic s2_reading_q;
  logic s2_writing_q;
  logic s4_reading_q;

  // Stage decisions
  logic       start_load;
  logic       start_accumulate;
  logic       start_writeout;
  logic       writeout_end;
  logic       start_filter;
  logic [1:0] head_wcode;
  logic [1:0] head_hcode;
  logic       head_error;

  // Status counters
  logic [9:0] solver_count_q;
  logic [9:0] last_solver_cycles_q;
  logic [7:0] blocks_done_q;
  logic [7:0] stream_errors_q;
  logic [7:0] solver_fallbacks_q;
  logic [7:0] coef_saturations_q;
  logic [5:0] desc_errors_q;

  // Treat the invalid size code as 16
  assign head_wcode = head_data[DESC_WIDTH +: 2] == 2'd3 ? 2'd2 : head_data[DESC_WIDTH +: 2];
  assign head_hcode = head_data[DESC_HEIGHT +: 2] == 2'd3 ? 2'd2 : head_data[DESC_HEIGHT +: 2];
  assign head_error = head_data[DESC_WIDTH +: 2] == 2'd3 || head_data[DESC_HEIGHT +: 2] == 2'd3;

  // Load a block when its descriptor, the configuration and both banks are ready
  assign start_load = head_valid && !need && !s1_busy && !luma_held_q[s1_block_q] && !chroma_held_q[s1_block_q[0]];
  assign pop = start_load;

  // Accumulate once the block is loaded and the lanes are free
  assign start_accumulate = loaded_q[s2_block_q] && !s2_busy;

  // Write the sums out while the solver is idle and the coefficient set is free
  assign start_writeout = s2_busy && s2_sums_ready && !s2_writing_q && !s3_busy && !coef_held_q[s2_block_q[0]];
  assign writeout_end = s2_mat_we && s2_mat_wlast;

  // Filter a solved block once the previous one has left the port
  assign start_filter = solved_q[s4_block_q] && !s4_busy;

  // Record the descriptor and configuration in the cycle of the load start
  always_ff @(posedge clk) begin
    if (s1_start) begin
      slot_wcode_q[s1_block_q] <= s1_wcode;
      slot_hcode_q[s1_block_q] <= s1_hcode;
      slot_above_q[s1_block_q] <= s1_above_q;
      slot_left_q[s1_block_q] <= s1_left_q;
      slot_lambda_q[s1_block_q] <= lambda;
    end
  end

  // Load stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_start <= 1'b0;
      s1_busy <= 1'b0;
      s1_block_q <= 2'd0;
      s1_wcode <= 2'd0;
      s1_hcode <= 2'd0;
      s1_above_q <= 1'b0;
      s1_left_q <= 1'b0;
      luma_own_s1 <= 4'd0;
      chroma_own_s1 <= 2'd0;
    end else begin
      s1_start <= start_load;
      if (start_load) begin
        s1_busy <= 1'b1;
        s1_wcode <= head_wcode;
        s1_hcode <= head_hcode;
        s1_above_q <= head_data[DESC_ABOVE];
        s1_left_q <= head_data[DESC_LEFT];
        luma_own_s1 <= 4'd1 << s1_block_q;
        chroma_own_s1 <= 2'd1 << s1_block_q[0];
      end else if (s1_done) begin
        s1_busy <= 1'b0;
        s1_block_q <= s1_block_q + 2'd1;
        luma_own_s1 <= 4'd0;
        chroma_own_s1 <= 2'd0;
      end
    end
  end

  // Accumulate stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_start <= 1'b0;
      s2_busy <= 1'b0;
      s2_reading_q <= 1'b0;
      s2_writing_q <= 1'b0;
      s2_block_q <= 2'd0;
      s2_wcode <= 2'd0;
      s2_hcode <= 2'd0;
      s2_above <= 1'b0;
      s2_left <= 1'b0;
      writeout_go <= 1'b0;
      luma_own_s2 <= 4'd0;
      chroma_own_s2 <= 2'd0;
      matrix_own_s2 <= 2'd0;
    end else begin
      s2_start <= start_accumulate;
      writeout_go <= start_writeout;
      if (start_accumulate) begin
        s2_busy <= 1'b1;
        s2_reading_q <= 1'b1;
        s2_wcode <= slot_wcode_q[s2_block_q];
        s2_hcode <= slot_hcode_q[s2_block_q];
        s2_above <= slot_above_q[s2_block_q];
        s2_left <= slot_left_q[s2_block_q];
        luma_own_s2 <= 4'd1 << s2_block_q;
        chroma_own_s2 <= 2'd1 << s2_block_q[0];
      end
      if (s2_reading_q && s2_reads_done) begin
        s2_reading_q <= 1'b0;
        luma_own_s2 <= 4'd0;
        chroma_own_s2 <= 2'd0;
      end
      if (start_writeout) begin
        s2_writing_q <= 1'b1;
        matrix_own_s2 <= 2'd1 << s2_block_q[0];
      end
      if (writeout_end) begin
        s2_busy <= 1'b0;
        s2_writing_q <= 1'b0;
        s2_block_q <= s2_block_q + 2'd1;
        matrix_own_s2 <= 2'd0;
      end
    end
  end

  // Solve stage, started in the cycle after the last matrix write
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_start <= 1'b0;
      s3_busy <= 1'b0;
      s3_block_q <= 2'd0;
      s3_lambda <= 24'd0;
      s3_use_default <= 1'b0;
      matrix_own_s3 <= 2'd0;
    end else begin
      s3_start <= writeout_end;
      if (writeout_end) begin
        s3_busy <= 1'b1;
        s3_block_q <= s2_block_q;
        s3_lambda <= slot_lambda_q[s2_block_q];
        s3_use_default <= !slot_above_q[s2_block_q] && !slot_left_q[s2_block_q];
        matrix_own_s3 <= 2'd1 << s2_block_q[0];
      end else if (s3_coef_valid) begin
        s3_busy <= 1'b0;
        matrix_own_s3 <= 2'd0;
      end
    end
  end

  assign s3_set = s3_block_q[0];

  // Filter stage
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_start <= 1'b0;
      s4_busy <= 1'b0;
      s4_reading_q <= 1'b0;
      s4_block_q <= 2'd0;
      s4_set <= 1'b0;
      s4_wcode <= 2'd0;
      s4_hcode <= 2'd0;
      luma_own_s4 <= 4'd0;
    end else begin
      s4_start <= start_filter;
      if (start_filter) begin
        s4_busy <= 1'b1;
        s4_reading_q <= 1'b1;
        s4_set <= s4_block_q[0];
        s4_wcode <= slot_wcode_q[s4_block_q];
        s4_hcode <= slot_hcode_q[s4_block_q];
        luma_own_s4 <= 4'd1 << s4_block_q;
      end
      if (s4_reading_q && s4_reads_done) begin
        s4_reading_q <= 1'b0;
        luma_own_s4 <= 4'd0;
      end
      if (s4_busy && s4_done) begin
        s4_busy <= 1'b0;
        s4_block_q <= s4_block_q + 2'd1;
      end
    end
  end

  // Hand blocks between stages
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded_q <= 4'd0;
      solved_q <= 4'd0;
    end else begin
      if (s1_busy && s1_done) begin
        loaded_q[s1_block_q] <= 1'b1;
      end
      if (start_accumulate) begin
        loaded_q[s2_block_q] <= 1'b0;
      end
      if (s3_busy && s3_coef_valid) begin
        solved_q[s3_block_q] <= 1'b1;
      end
      if (start_filter) begin
        solved_q[s4_block_q] <= 1'b0;
      end
    end
  end

  // Reserve banks and coefficient sets until their last reader is done
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_held_q <= 4'd0;
      chroma_held_q <= 2'd0;
      coef_held_q <= 2'd0;
    end else begin
      if (start_load) begin
        luma_held_q[s1_block_q] <= 1'b1;
        chroma_held_q[s1_block_q[0]] <= 1'b1;
      end
      if (s2_reading_q && s2_reads_done) begin
        chroma_held_q[s2_block_q[0]] <= 1'b0;
      end
      if (start_writeout) begin
        coef_held_q[s2_block_q[0]] <= 1'b1;
      end
      if (s4_reading_q && s4_reads_done) begin
        luma_held_q[s4_block_q] <= 1'b0;
        coef_held_q[s4_block_q[0]] <= 1'b0;
      end
    end
  end

  // Count cycles from the last matrix write to the coefficient hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      solver_count_q <= 10'd0;
      last_solver_cycles_q <= 10'd0;
    end else begin
      if (writeout_end) begin
        solver_count_q <= 10'd1;
      end else if (s3_busy && solver_count_q != 10'h3ff) begin
        solver_count_q <= solver_count_q + 10'd1;
      end
      if (s3_busy && s3_coef_valid) begin
        last_solver_cycles_q <= solver_count_q;
      end
    end
  end

  // Count blocks, errors, fallbacks and saturations
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_done_q <= 8'd0;
      stream_errors_q <= 8'd0;
      solver_fallbacks_q <= 8'd0;
      coef_saturations_q <= 8'd0;
      desc_errors_q <= 6'd0;
    end else begin
      if (s4_busy && s4_done) begin
        blocks_done_q <= blocks_done_q + 8'd1;
      end
      if (s1_busy && s1_done && s1_stream_error && stream_errors_q != 8'hff) begin
        stream_errors_q <= stream_errors_q + 8'd1;
      end
      if (s3_busy && s3_coef_valid && s3_fallback && solver_fallbacks_q != 8'hff) begin
        solver_fallbacks_q <= solver_fallbacks_q + 8'd1;
      end
      if (s3_busy && s3_coef_valid && s3_saturated && coef_saturations_q != 8'hff) begin
        coef_saturations_q <= coef_saturations_q + 8'd1;
      end
      if (start_load && head_error && desc_errors_q != 6'h3f) begin
        desc_errors_q <= desc_errors_q + 6'd1;
      end
    end
  end

  assign status = {desc_errors_q, coef_saturations_q, solver_fallbacks_q, stream_errors_q, blocks_done_q, last_solver_cycles_q};

endmodule
