// Solver unit testbench

module solver_tb;

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_TRACE = 256;
  localparam int SUMS = 42;
  localparam logic [48:0] TRACE_END = 49'h1_0000_0000_0000;
  localparam logic [115:0] DEFAULT_SET = {20'd1024, 96'd0};

  // Release under test
  `include "hermon_ccp_release.svh"

  // Unit ports
  logic         clk;
  logic         rst;
  logic         start;
  logic [23:0]  lambda;
  logic         use_default;
  logic [63:0]  mat_rdata;
  logic         mat_re;
  logic [5:0]   mat_raddr;
  logic         mat_we;
  logic [5:0]   mat_waddr;
  logic [63:0]  mat_wdata;
  logic         coef_valid;
  logic [115:0] coef_cb;
  logic [115:0] coef_cr;
  logic         fallback;
  logic         saturated;
  logic         busy;

  ccp_solver dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .lambda(lambda),
    .use_default(use_default),
    .mat_rdata(mat_rdata),
    .mat_re(mat_re),
    .mat_raddr(mat_raddr),
    .mat_we(mat_we),
    .mat_waddr(mat_waddr),
    .mat_wdata(mat_wdata),
    .coef_valid(coef_valid),
    .coef_cb(coef_cb),
    .coef_cr(coef_cr),
    .fallback(fallback),
    .saturated(saturated),
    .busy(busy)
  );

  // Matrix bank: write at the end of the cycle, read word in the capture register two cycles on
  logic [63:0] bank [64];
  logic [63:0] macro_q;
  logic [63:0] capture_q;
  logic        load_we;
  logic [5:0]  load_addr;
  logic [63:0] load_data;

  always @(posedge clk) begin
    if (load_we) begin
      bank[load_addr] <= load_data;
    end else if (mat_we) begin
      bank[mat_waddr] <= mat_wdata;
    end
    if (mat_re) begin
      macro_q <= bank[mat_raddr];
    end else begin
      macro_q <= {$urandom, $urandom};
    end
    capture_q <= macro_q;
  end

  assign mat_rdata = capture_q;

  // Case vectors
  logic [63:0]  sums_file [SUMS * MAX_BLOCKS];
  logic [115:0] coef_file [2 * MAX_BLOCKS];
  logic [3:0]   flags_file [MAX_BLOCKS];
  logic [23:0]  lambda_file [MAX_BLOCKS];
  logic [31:0]  desc_file [MAX_BLOCKS];
  logic [48:0]  trace_file [MAX_TRACE * MAX_BLOCKS];

  // Bench state
  int    cycle;
  int    start_cycle;
  int    length;
  int    errors;
  int    checked_blocks;
  int    saturated_blocks;
  int    trace_per_block;
  int    trace_base;
  int    trace_index;
  bit    in_block;
  bit    valid_seen;
  string cases_dir;
  string expect_dir;
  string trace_dir;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // Check every cycle against the program length and the walker's trace
  always @(posedge clk) begin
    if (!rst) begin
      if (!in_block && (mat_re || mat_we || coef_valid)) begin
        $display("ERROR cycle %0d: bank access or coef_valid while idle", cycle);
        errors++;
      end
      if (in_block && coef_valid) begin
        if (cycle - start_cycle != length - 1) begin
          $display("ERROR coef_valid %0d cycles after start, expected %0d", cycle - start_cycle, length - 1);
          errors++;
        end
        valid_seen = 1'b1;
      end
      if (in_block && cycle - start_cycle >= 1 && cycle - start_cycle <= length - 1 && !busy) begin
        $display("ERROR cycle %0d: busy low inside the program", cycle);
        errors++;
      end
      if (in_block && trace_index < trace_per_block) begin
        if (trace_file[trace_base + trace_index][47:32] == 16'(cycle - start_cycle)) begin
          if (dut.result_q != trace_file[trace_base + trace_index][31:0]) begin
            $display("ERROR cycle %0d after start: result %h, walker %h", cycle - start_cycle, dut.result_q,
                     trace_file[trace_base + trace_index][31:0]);
            errors++;
          end
          trace_index++;
        end
      end
    end
    cycle++;
  end

  // Load one block's sums, the last write in the cycle before start
  task automatic load_sums(int block);
    for (int s = 0; s < SUMS; s++) begin
      @(negedge clk);
      load_we = 1'b1;
      load_addr = 6'(s);
      load_data = sums_file[SUMS * block + s];
    end
    @(negedge clk);
    load_we = 1'b0;
  endtask

  // Run one block and compare the hand-over
  task automatic run_block(string name, int block);
    logic [115:0] want_cb;
    logic [115:0] want_cr;
    logic [3:0]   want_flags;
    logic         got_fallback;
    logic         got_saturated;

    load_sums(block);
    start = 1'b1;
    lambda = lambda_file[block];
    use_default = desc_file[block][5:4] == 2'b00;
    start_cycle = cycle;
    trace_base = trace_per_block * block;
    trace_index = 0;
    in_block = 1'b1;
    valid_seen = 1'b0;
    @(negedge clk);
    start = 1'b0;

    // Scramble the settings after start
    lambda = 24'($urandom);
    use_default = 1'($urandom);

    // Wait for the hand-over
    while (!coef_valid && cycle - start_cycle < length + 8) begin
      @(negedge clk);
    end
    got_fallback = fallback;
    got_saturated = saturated;
    want_cb = coef_file[2 * block];
    want_cr = coef_file[2 * block + 1];
    want_flags = flags_file[block];
    @(negedge clk);
    if (!valid_seen) begin
      $display("ERROR %s block %0d: no coef_valid", name, block);
      errors++;
    end
    if (coef_cb != want_cb || coef_cr != want_cr) begin
      $display("ERROR %s block %0d: coefficients %h %h, expected %h %h", name, block, coef_cb, coef_cr,
               want_cb, want_cr);
      errors++;
    end
    if (got_fallback != want_flags[0] || got_saturated != want_flags[1]) begin
      $display("ERROR %s block %0d: fallback %0d saturated %0d, expected flags %h", name, block,
               got_fallback, got_saturated, want_flags);
      errors++;
    end

    // A saturated block hands over the default set from release 1.1 and its clamped set before;
    // either way it pulses saturated and not fallback
    if (want_flags[1]) begin
      saturated_blocks++;
      if (!got_saturated || got_fallback) begin
        $display("ERROR %s block %0d: saturated block gave fallback %0d saturated %0d", name, block,
                 got_fallback, got_saturated);
        errors++;
      end
      if (want_flags[2] != SATURATED_DEFAULT) begin
        $display("ERROR %s block %0d: vectors give flags %h for a saturated block in release %s", name, block,
                 want_flags, RELEASE);
        errors++;
      end
      if (SATURATED_DEFAULT && (coef_cb != DEFAULT_SET || coef_cr != DEFAULT_SET)) begin
        $display("ERROR %s block %0d: saturated block handed over %h %h, not the default set", name, block,
                 coef_cb, coef_cr);
        errors++;
      end
      if (!SATURATED_DEFAULT && coef_cb == DEFAULT_SET && coef_cr == DEFAULT_SET) begin
        $display("ERROR %s block %0d: saturated block handed over the default set, not its clamped set", name,
                 block);
        errors++;
      end
      $display("solver_tb: %s block %0d saturated, handed over %s", name, block,
               coef_cb == DEFAULT_SET && coef_cr == DEFAULT_SET ? "the default set" : "its clamped set");
    end
    if (trace_index != trace_per_block) begin
      $display("ERROR %s block %0d: %0d of %0d trace points seen", name, block, trace_index, trace_per_block);
      errors++;
    end
    if (busy || fallback || saturated || coef_valid) begin
      $display("ERROR %s block %0d: flags not cleared after the hand-over", name, block);
      errors++;
    end
    in_block = 1'b0;
    checked_blocks++;
  endtask

  // Run every case listed in cases.txt
  task automatic run_case(string name, int blocks);
    string base;
    string expect_base;
    int    lines;

    base = {cases_dir, "/", name};
    expect_base = {expect_dir, "/", name};
    for (int i = 0; i < MAX_TRACE * MAX_BLOCKS; i++) begin
      trace_file[i] = TRACE_END;
    end
    $readmemh({base, ".sums.hex"}, sums_file);
    $readmemh({expect_base, ".coef.hex"}, coef_file);
    $readmemh({expect_base, ".flags.hex"}, flags_file);
    $readmemh({base, ".lambda.hex"}, lambda_file);
    $readmemh({base, ".desc.hex"}, desc_file);
    $readmemh({trace_dir, "/", name, ".trace.hex"}, trace_file);
    lines = 0;
    while (lines < MAX_TRACE * MAX_BLOCKS && trace_file[lines] != TRACE_END) begin
      lines++;
    end
    if (blocks == 0 || lines % blocks != 0) begin
      $display("ERROR %s: %0d trace lines for %0d blocks", name, lines, blocks);
      errors++;
      return;
    end
    trace_per_block = lines / blocks;
    $display("solver_tb: case %s, %0d blocks, %0d trace points a block", name, blocks, trace_per_block);
    for (int block = 0; block < blocks; block++) begin
      run_block(name, block);

      // Vary the idle gap, back to back included
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
  endtask

  initial begin
    int    handle;
    int    blocks;
    int    seed;
    string line;
    string name;

    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    expect_dir = {cases_dir, EXPECT_FOLDER};
    $display("solver_tb: release %s, sums from %s, coefficients and flags from %s", RELEASE, cases_dir, expect_dir);
    if (!$value$plusargs("traces=%s", trace_dir)) trace_dir = "build/solver";
    if (!$value$plusargs("length=%d", length)) begin
      $display("FAIL solver_tb: no +length");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Start from a bank of noise
    for (int a = 0; a < 64; a++) begin
      bank[a] = {$urandom, $urandom};
    end
    errors = 0;
    checked_blocks = 0;
    saturated_blocks = 0;
    cycle = 0;
    in_block = 1'b0;
    start = 1'b0;
    load_we = 1'b0;
    load_addr = '0;
    load_data = '0;
    lambda = '0;
    use_default = 1'b0;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    handle = $fopen({cases_dir, "/cases.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL solver_tb: cannot open %s/cases.txt", cases_dir);
      $finish;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%s %d", name, blocks) != 2) continue;
      run_case(name, blocks);
    end
    $fclose(handle);

    $display("FIGURE solver_cycles %0d", length);

    // A run without a saturated block would leave the release's rule unchecked
    if (saturated_blocks == 0) begin
      $display("ERROR no saturated block in the vectors");
      errors++;
    end
    if (errors == 0 && checked_blocks > 0) begin
      $display("PASS solver_tb: %0d blocks, %0d of them saturated, release %s", checked_blocks, saturated_blocks,
               RELEASE);
    end else begin
      $display("FAIL solver_tb: %0d errors in %0d blocks, release %s", errors, checked_blocks, RELEASE);
    end
    $finish;
  end

endmodule
