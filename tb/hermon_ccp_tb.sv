// Hermon-CCP top-level testbench

`timescale 1ns/1ps

module hermon_ccp_tb;

  // Sizes of the bench's buffers
  localparam int SLOTS = 4;
  localparam int BEAT_DEPTH = 16384;
  localparam int PRED_DEPTH = 8192;
  localparam int BLOCK_DEPTH = 64;
  localparam int PLAN_DEPTH = 1024;
  localparam int HISTORY_DEPTH = 4096;

  // Timing
  localparam real RING_PERIOD = 10.0;
  localparam real PRE_EDGE = 0.02;
  localparam logic [23:0] RESET_LAMBDA = 24'h001000;
  localparam logic [23:0] HIGH_LAMBDA = 24'h400000;
  localparam logic [19:0] DEFAULT_PRED = {10'd512, 10'd512};
  localparam real FOREVER = 1.0e18;

  // Release under test
  `include "hermon_ccp_release.svh"

  // Ports
  logic        clk_core;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_ring_n;
  logic        sample_valid;
  logic        sample_ready;
  logic [63:0] sample_data;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;
  logic        pred_valid;
  logic        pred_ready;
  logic [19:0] pred_data;
  logic        ring_in;
  logic        ring_out;
  logic        ring_shift;
  logic        ring_update;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Scan inputs at the design; a gate netlist run holds them at 0, since there the chains really shift
`ifdef HERMON_CCP_BENCH_SCAN_HELD
  wire        scan_en_pin = 1'b0;
  wire [15:0] scan_in_pin = 16'h0;
`else
  wire        scan_en_pin = scan_en;
  wire [15:0] scan_in_pin = scan_in;
`endif

  hermon_ccp dut (
    .clk_core    (clk_core),
    .clk_ring    (clk_ring),
    .rst_core_n  (rst_core_n),
    .rst_ring_n  (rst_ring_n),
    .sample_valid(sample_valid),
    .sample_ready(sample_ready),
    .sample_data (sample_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .ring_in     (ring_in),
    .ring_out    (ring_out),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .scan_en     (scan_en_pin),
    .scan_in     (scan_in_pin),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  string case_dir;
  string expect_dir;
  int    seed;
  real   core_period;
  real   ring_offset;
  int    errors;
  int    error_limit;
  string trial;
  bit    finishing;

  // Core-side state shared with the ring model
  longint cycle;
  real    core_pin_rise_time;
  real    answer_low;
  real    answer_end;
  real    status_time;

  // Report a failure, with the trial under way; the run ends after error_limit of them
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s%s [cycle %0d, %0.3f ns]", trial == "" ? "" : {trial, ": "}, message, cycle, $realtime);
    if (errors >= error_limit && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // Report progress
  function automatic void note(input string message);
    $display("[%0.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  `include "hermon_ccp_tb_vectors.svh"
  `include "hermon_ccp_tb_ring.svh"
  `include "hermon_ccp_tb_core.svh"
  `include "hermon_ccp_tb_tests.svh"

  // Clock generators
  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = 1'b1;
        #(core_period / 2.0);
        clk_core = 1'b0;
      end
      begin
        #(ring_offset);
        forever begin
          #(RING_PERIOD / 2.0);
          clk_ring = 1'b1;
          #(RING_PERIOD / 2.0);
          clk_ring = 1'b0;
        end
      end
    join_none
  endtask

  // Core cycle: drive after the falling edge, sample just before the rising edge
  always @(negedge clk_core) begin
    drive_core();
    #(core_period / 2.0 - PRE_EDGE);
    monitor_core();
  end

  // Ring cycle: sample just before the rising edge
  always @(negedge clk_ring) begin
    #(RING_PERIOD / 2.0 - PRE_EDGE);
    monitor_ring();
  end

  // End the run with its verdict
  task automatic finish_bench();
    finishing = 1;
    if (errors == 0) begin
      note($sformatf("%0d taken ring updates, %0d of them waited for the guard", updates_taken, updates_waited));
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors, %0d blocks with wrong predictions", errors, blocks_mismatched);
    end
    $finish;
  endtask

  // Watchdog
  task automatic run_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, limit_ns));
        finish_bench();
      end
    join_none
  endtask

  // Main sequence
  initial begin
    initialize_bench();

    // Read the run's plusargs
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    case_dir = "tests/cases";
    void'($value$plusargs("cases=%s", case_dir));
    expect_dir = {case_dir, EXPECT_FOLDER};
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($urandom(seed));
    ring_offset = real'((seed * 7919 + 3) % 9973) / 1000.0;
    note($sformatf("test %s, seed %0d, clk_core %0.3f ns, clk_ring %0.1f ns offset by %0.3f ns",
                   test_name, seed, core_period, RING_PERIOD, ring_offset));
    note($sformatf("release %s: stimulus from %s, predictions and flags from %s", RELEASE, case_dir, expect_dir));

    // Start clocks and hold both resets
    run_clocks();
    run_watchdog(watchdog_for(test_name));
    #(12.0 * RING_PERIOD);
    rst_core_n = 1'b1;
    core_pin_rise_time = $realtime;
    rst_ring_n = 1'b1;
    ring_pin_rise_time = $realtime;

    // Run the test
    case (test_name)
      "workload":     test_workload();
      "sizes":        test_sizes();
      "backpressure": test_backpressure();
      "small":        test_small();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "resets":       test_resets();
      "handshake":    test_handshake();
      "ring_update":  begin
        test_ring_update();
        test_ring_guard();
      end
      "edges":        test_edges();
      "malformed":    test_malformed();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
