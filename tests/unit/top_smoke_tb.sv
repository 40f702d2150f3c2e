// Top-level smoke test

`timescale 1ps / 1ps

module top_smoke_tb;

  localparam int CORE_HALF_PERIOD = 588;
  localparam int RING_HALF_PERIOD = 5000;
  localparam int BEATS_PER_BLOCK = 484;
  localparam int PREDICTIONS_PER_BLOCK = 256;
  localparam int MAX_BLOCKS = 14;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        sample_valid;
  logic        sample_ready;
  logic [63:0] sample_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;
  logic        pred_valid;
  logic        pred_ready = 1'b1;
  logic [19:0] pred_data;
  logic        ring_out;
  logic [15:0] scan_out;

  // Vectors
  logic [31:0] descriptors [MAX_BLOCKS];
  logic [63:0] beats [MAX_BLOCKS * BEATS_PER_BLOCK];
  logic [23:0] expected [MAX_BLOCKS * PREDICTIONS_PER_BLOCK];
  string       case_directory;
  string       prediction_file;
  int          blocks;

  // Progress
  logic        running = 1'b0;
  logic        checking = 1'b0;
  int          desc_index = 0;
  int          beat_index = 0;
  int          pred_index = 0;
  int          cycle = 0;
  int          errors = 0;
  int          last_prediction_cycle [MAX_BLOCKS];

  hermon_ccp dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data(sample_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data(pred_data),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Clocks
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(RING_HALF_PERIOD) clk_ring = ~clk_ring;

  // Read the vectors of the first blocks of the case
  initial begin
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 1;
    end
    if (!$value$plusargs("pred=%s", prediction_file)) begin
      prediction_file = {case_directory, "/workload16.pred.hex"};
    end
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      $fatal(1, "top_smoke: %0d blocks requested, 1 to %0d available", blocks, MAX_BLOCKS);
    end

    // Fill with values that no vector line can hold, so a short file is seen
    descriptors = '{default: '1};
    beats = '{default: '1};
    expected = '{default: '1};
    $readmemh({case_directory, "/workload16.desc.hex"}, descriptors);
    $readmemh({case_directory, "/workload16.beats.hex"}, beats);
    $readmemh(prediction_file, expected);
    if (descriptors[blocks - 1] == '1 || beats[blocks * BEATS_PER_BLOCK - 1] == '1 || expected[blocks * PREDICTIONS_PER_BLOCK - 1] == '1) begin
      $fatal(1, "top_smoke: vectors for %0d blocks missing in %s", blocks, case_directory);
    end
    $display("top_smoke: %0d block(s) of workload16", blocks);
  end

  // The flags are defined from the second core edge of the reset on
  initial begin
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
  end

  // Hold both resets for ten ring cycles, at least eight cycles of each clock
  initial begin
    repeat (10) @(posedge clk_ring);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("top_smoke: resets released at core cycle %0d", cycle);
    running = 1'b1;
  end

  // Count core cycles
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Offer descriptors and beats back to back
  assign desc_valid = running && desc_index < blocks;
  assign desc_data = descriptors[desc_index % MAX_BLOCKS];
  assign sample_valid = running && beat_index < blocks * BEATS_PER_BLOCK;
  assign sample_data = beats[beat_index % (MAX_BLOCKS * BEATS_PER_BLOCK)];

  always @(posedge clk_core) begin
    if (checking && (sample_ready || desc_ready || pred_valid) && !running) begin
      $display("top_smoke: handshake flag high in reset at core cycle %0d", cycle);
      errors <= errors + 1;
    end
    if (desc_valid && desc_ready) begin
      desc_index <= desc_index + 1;
    end
    if (sample_valid && sample_ready) begin
      beat_index <= beat_index + 1;
    end
  end

  // Check every prediction in order
  always @(posedge clk_core) begin
    if (checking && pred_valid && pred_ready) begin
      if (pred_index >= blocks * PREDICTIONS_PER_BLOCK) begin
        $display("top_smoke: extra prediction %05h", pred_data);
        errors <= errors + 1;
      end else if ({4'd0, pred_data} !== expected[pred_index]) begin
        if (errors < 10) begin
          $display("top_smoke: block %0d position %0d got %05h expected %05h", pred_index / PREDICTIONS_PER_BLOCK, pred_index % PREDICTIONS_PER_BLOCK, pred_data, expected[pred_index]);
        end
        errors <= errors + 1;
      end
      if (pred_index % PREDICTIONS_PER_BLOCK == PREDICTIONS_PER_BLOCK - 1) begin
        last_prediction_cycle[pred_index / PREDICTIONS_PER_BLOCK] <= cycle;
        $display("top_smoke: block %0d done at core cycle %0d", pred_index / PREDICTIONS_PER_BLOCK, cycle);
      end
      pred_index <= pred_index + 1;
    end
  end

  // Finish when every prediction is in, or at the time limit
  initial begin
    wait (running);
    while (pred_index < blocks * PREDICTIONS_PER_BLOCK && cycle < 3000 + 2000 * blocks) begin
      @(posedge clk_core);
    end
    repeat (50) @(posedge clk_core);
    for (int block = 1; block < blocks; block++) begin
      $display("top_smoke: block interval %0d cycles (block %0d to %0d)", last_prediction_cycle[block] - last_prediction_cycle[block - 1], block - 1, block);
    end
    if (pred_index != blocks * PREDICTIONS_PER_BLOCK) begin
      $fatal(1, "top_smoke: FAIL, %0d of %0d predictions by core cycle %0d", pred_index, blocks * PREDICTIONS_PER_BLOCK, cycle);
    end
    if (errors != 0) begin
      $fatal(1, "top_smoke: FAIL, %0d wrong predictions", errors);
    end
    $display("top_smoke: PASS, %0d predictions", pred_index);
    $finish;
  end

endmodule
