// Scan shift through every chain

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic        sample_ready;
  logic [63:0] sample_data = 64'd0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] desc_data = 32'd0;
  logic        pred_valid;
  logic        pred_ready = 1'b0;
  logic [19:0] pred_data;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  integer lengths [0:CHAINS - 1];
  logic   sent [0:CHAINS - 1][0:4095];
  integer longest = 0;
  integer errors = 0;
  integer checked = 0;
  integer cycle;
  integer chain;
  logic   expected;

  hermon_ccp dut (.*);

  // Shift both domains at 100 MHz, edges aligned
  always #5.0 clk_core = ~clk_core;
  always #5.0 clk_ring = ~clk_ring;

  initial begin
    $readmemh("build/scan_flush/lengths.hex", lengths);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    $display("scan_flush: %0d chains, longest %0d", CHAINS, longest);

    // Push a random pattern through every chain and compare what leaves
    for (cycle = 0; cycle < 2 * longest + 16; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain]) begin
          expected = sent[chain][cycle - lengths[chain]] ^ lengths[chain][0];
          checked = checked + 1;
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors < 10)
              $display("SCAN FAIL: chain %0d cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        sent[chain][cycle] = $urandom & 1;
        scan_in[chain] = sent[chain][cycle];
      end
    end

    if (errors == 0 && checked > 0)
      $display("SCAN PASS: %0d bits checked over %0d chains", checked, CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
