// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [63:0] sample_data = 64'd0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] desc_data = 32'd0;
  logic        pred_valid;
  logic        pred_ready = 1'b1;
  logic [19:0] pred_data;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  logic [31:0] descriptors [0:13];
  logic [63:0] beats [0:6775];
  integer      errors = 0;
  integer      cycles = 0;
  integer      beat_index = 0;
  integer      predictions = 0;
  integer      unknown_predictions = 0;

  hermon_ccp dut (.*);

  // Clocks at the specified periods
  always #0.588 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  // Judge every control output at each core edge once the resets have acted
  task automatic judge(input string when);
    if ($isunknown(sample_ready) || $isunknown(desc_ready) || $isunknown(pred_valid) || $isunknown(ring_out)) begin
      errors = errors + 1;
      if (errors < 10)
        $display("FOURSTATE FAIL %s: cycle %0d sample_ready=%b desc_ready=%b pred_valid=%b ring_out=%b",
                 when, cycles, sample_ready, desc_ready, pred_valid, ring_out);
    end
  endtask

  // Judge the data of every prediction taken once the resets have acted
  task automatic judge_prediction();
    if (pred_valid === 1'b1 && pred_ready === 1'b1 && $isunknown(pred_data)) begin
      unknown_predictions = unknown_predictions + 1;
      if (unknown_predictions < 10)
        $display("FOURSTATE FAIL prediction: cycle %0d prediction %0d pred_data=%b",
                 cycles, predictions, pred_data);
    end
  endtask

  // Feed one 16x16 block and take its predictions
  always @(posedge clk_core) begin
    if (rst_core_n && desc_valid && desc_ready)
      desc_valid <= 1'b0;
    if (rst_core_n && sample_valid && sample_ready) begin
      beat_index <= beat_index + 1;
      if (beat_index + 1 < 484)
        sample_data <= beats[beat_index + 1];
      else
        sample_valid <= 1'b0;
    end
    if (rst_core_n && pred_valid && pred_ready)
      predictions <= predictions + 1;
  end

  initial begin
    $readmemh("tests/cases/workload16.desc.hex", descriptors);
    $readmemh("tests/cases/workload16.beats.hex", beats);

    // Hold both resets for twice their minimum length
    repeat (16) @(posedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (16) @(posedge clk_core);
    rst_core_n = 1'b1;
    $display("fourstate: resets released");

    // Check the flags from the third edge after release
    repeat (3) @(posedge clk_core);
    repeat (3500) begin
      @(negedge clk_core);
      cycles = cycles + 1;
      judge("idle");
      judge_prediction();
      if (cycles == 200) begin
        desc_data = descriptors[0];
        desc_valid = 1'b1;
        sample_data = beats[0];
        sample_valid = 1'b1;
        $display("fourstate: block started");
      end
    end

    if (predictions != 256) begin
      errors = errors + 1;
      $display("FOURSTATE FAIL: %0d predictions of 256", predictions);
    end
    if (unknown_predictions != 0)
      $display("FOURSTATE FAIL: %0d of %0d predictions with unknown data", unknown_predictions, predictions);
    if (errors == 0 && unknown_predictions == 0)
      $display("FOURSTATE PASS: no unknown control output in %0d cycles, 256 predictions with known data", cycles);
    else if (errors != 0)
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
