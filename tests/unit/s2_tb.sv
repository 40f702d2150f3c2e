// Hermon-CCP regressor and accumulator unit testbench

module s2_tb;

  parameter int LANES = 14;

  localparam int K = 42 / LANES;
  localparam int MAX_BLOCKS = 64;
  localparam int BLOCK_LUMA_WORDS = 96;
  localparam int MAX_BLOCK_BEATS = 484;
  localparam int SUMS = 42;
  localparam int TIMEOUT = 4000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Unit ports
  logic        start = 1'b0;
  logic [1:0]  wcode = 2'd0;
  logic [1:0]  hcode = 2'd0;
  logic        above_avail = 1'b0;
  logic        left_avail = 1'b0;
  logic [63:0] luma_rdata;
  logic [63:0] chroma_rdata;
  logic        luma_re;
  logic [7:0]  luma_raddr;
  logic        chroma_re;
  logic [7:0]  chroma_raddr;
  logic        pos_valid;
  logic        pos_first;
  logic        pos_last;
  logic [89:0] pos_vec;
  logic        reads_done;
  logic        writeout_go = 1'b0;
  logic        sums_ready;
  logic        mat_we;
  logic [5:0]  mat_waddr;
  logic [63:0] mat_wdata;
  logic        mat_wlast;
  logic        busy;

  ccp_regress #(
    .LANES(LANES)
  ) u_regress (
    .clk(clk),
    .rst(rst),
    .start(start),
    .wcode(wcode),
    .hcode(hcode),
    .above_avail(above_avail),
    .left_avail(left_avail),
    .luma_rdata(luma_rdata),
    .chroma_rdata(chroma_rdata),
    .luma_re(luma_re),
    .luma_raddr(luma_raddr),
    .chroma_re(chroma_re),
    .chroma_raddr(chroma_raddr),
    .pos_valid(pos_valid),
    .pos_first(pos_first),
    .pos_last(pos_last),
    .pos_vec(pos_vec),
    .reads_done(reads_done)
  );

  ccp_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk(clk),
    .rst(rst),
    .pos_valid(pos_valid),
    .pos_first(pos_first),
    .pos_last(pos_last),
    .pos_vec(pos_vec),
    .writeout_go(writeout_go),
    .sums_ready(sums_ready),
    .mat_we(mat_we),
    .mat_waddr(mat_waddr),
    .mat_wdata(mat_wdata),
    .mat_wlast(mat_wlast),
    .busy(busy)
  );

  // Vector files; bit 64 marks lines past the end of a file
  logic [64:0] desc_lines [MAX_BLOCKS + 1];
  logic [64:0] beat_lines [MAX_BLOCKS * MAX_BLOCK_BEATS + 1];
  logic [64:0] luma_lines [MAX_BLOCKS * BLOCK_LUMA_WORDS + 1];
  logic [64:0] sum_lines [MAX_BLOCKS * SUMS + 1];

  // Banks of the block under test
  logic [63:0] luma_bank [256];
  logic [63:0] chroma_bank [256];
  logic [63:0] luma_macro;
  logic [63:0] chroma_macro;
  logic [63:0] luma_capture;
  logic [63:0] chroma_capture;

  // Block under test
  int block;
  int width;
  int height;
  int words_per_row;
  int template_count;
  int region_words;
  int chroma_words;
  logic block_above;
  logic block_left;
  logic block_open = 1'b0;

  // Progress and results
  longint cycle = 0;
  int errors = 0;
  int positions;
  longint last_position_cycle;
  int reads_done_count;
  logic reads_finished;
  int writes;
  longint go_cycle;
  logic ready_seen;
  logic write_expected = 1'b0;
  logic busy_expected = 1'b0;
  longint start_cycle;
  longint ready_cycle;

  // Report an error, printing the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d block %0d: %s", cycle, block, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model each macro and the capture register beside its pins; a cycle without a read returns garbage
  always @(posedge clk) begin
    luma_macro <= luma_re ? luma_bank[luma_raddr] : {$urandom, $urandom};
    chroma_macro <= chroma_re ? chroma_bank[chroma_raddr] : {$urandom, $urandom};
    luma_capture <= luma_macro;
    chroma_capture <= chroma_macro;
  end

  assign luma_rdata = luma_capture;
  assign chroma_rdata = chroma_capture;

  // Decode a size code
  function automatic int size_of(input logic [1:0] code);
    if (code == 2'd0) begin
      return 4;
    end
    if (code == 2'd1) begin
      return 8;
    end
    return 16;
  endfunction

  function automatic int luma_beats_of(input int block_width, input int block_height);
    return (block_height + 8) * ((2 * block_width + 17 + 2) / 3);
  endfunction

  // Read a downsampled luma sample from the bank image of the block
  function automatic logic [9:0] ld_sample(input int x, input int y);
    logic [63:0] word;
    word = luma_bank[(y + 7) * words_per_row + (x + 7) / 6];
    return 10'(word >> (10 * ((x + 7) % 6)));
  endfunction

  // Build the expected regressor of template position t
  function automatic logic [89:0] expected_vector(input int t);
    int x;
    int y;
    logic included;
    logic [9:0] center;
    logic [19:0] square;
    logic [63:0] word;
    logic [9:0] cb;
    logic [9:0] cr;
    if (t < 6 * (width + 6)) begin
      y = t / (width + 6) - 6;
      x = t % (width + 6) - 6;
      included = block_above;
    end else begin
      y = (t - 6 * (width + 6)) / 6;
      x = (t - 6 * (width + 6)) % 6 - 6;
      included = block_left;
    end
    if (!included) begin
      return 90'd0;
    end
    center = ld_sample(x, y);
    square = center * center + 20'd512;
    word = chroma_bank[t / 3];
    cb = 10'(word >> (20 * (t % 3)));
    cr = 10'(word >> (20 * (t % 3) + 10));
    return {cr, cb, 10'd512, square[19:10], ld_sample(x + 1, y), ld_sample(x - 1, y), ld_sample(x, y + 1), ld_sample(x, y - 1), center};
  endfunction

  // Check requests against the region of the block and the end of its reads
  always @(posedge clk) begin
    if (!rst && block_open) begin
      if (luma_re && luma_raddr >= 8'(region_words)) begin
        fail($sformatf("luma read at %0d outside the %0d-word region", luma_raddr, region_words));
      end
      if (chroma_re && chroma_raddr >= 8'(chroma_words)) begin
        fail($sformatf("chroma read at %0d past %0d words", chroma_raddr, chroma_words));
      end
      if ((luma_re || chroma_re) && reads_finished) begin
        fail("read after reads_done");
      end
      if (reads_done) begin
        reads_done_count <= reads_done_count + 1;
        reads_finished <= 1'b1;
        if (!(luma_re || chroma_re)) begin
          fail("reads_done without a read presented");
        end
      end
    end
  end

  // Check that every row stream word is present when the window takes it and never overwritten
  always @(posedge clk) begin
    if (!rst) begin
      for (int d = 0; d < 3; d++) begin
        if (u_regress.consume[d] && !u_regress.ahead_full[d]) begin
          fail($sformatf("row stream %0d took a word that had not landed", d));
        end
        if (u_regress.land[d] && u_regress.ahead_full[d] && !u_regress.consume[d]) begin
          fail($sformatf("row stream %0d overwrote a word still needed", d));
        end
      end
    end
  end

  // Check every position against the bank images
  always @(posedge clk) begin
    if (!rst && pos_valid) begin
      if (!block_open) begin
        fail("position outside a block");
      end else begin
        if (positions > 0 && cycle - last_position_cycle != longint'(K)) begin
          fail($sformatf("position %0d came %0d cycles after the previous one", positions, cycle - last_position_cycle));
        end
        if (pos_first != (positions == 0)) begin
          fail($sformatf("pos_first wrong at position %0d", positions));
        end
        if (pos_last != (positions == template_count - 1)) begin
          fail($sformatf("pos_last wrong at position %0d", positions));
        end
        if (positions >= template_count) begin
          fail("more positions than the template holds");
        end else if (pos_vec != expected_vector(positions)) begin
          fail($sformatf("position %0d vector %h expected %h", positions, pos_vec, expected_vector(positions)));
        end
      end
      positions <= positions + 1;
      last_position_cycle <= cycle;
    end
  end

  // Check when sums_ready rises, K + 2 cycles after the last position
  always @(posedge clk) begin
    if (!rst && block_open && sums_ready && !ready_seen) begin
      ready_seen <= 1'b1;
      if (positions != template_count || cycle != last_position_cycle + longint'(K) + 64'd2) begin
        fail($sformatf("sums_ready rose %0d cycles after position %0d", cycle - last_position_cycle, positions));
      end
    end
  end

  // Check the write-out, one sum a cycle from the second cycle after the accepted writeout_go
  always @(posedge clk) begin
    if (!rst && writeout_go && sums_ready) begin
      go_cycle <= cycle;
    end
    if (!rst && mat_we) begin
      if (!write_expected) begin
        fail("matrix write before writeout_go");
      end else begin
        if (cycle != go_cycle + 64'd2 + longint'(writes)) begin
          fail($sformatf("write %0d came %0d cycles after writeout_go", writes, cycle - go_cycle));
        end
        if (mat_waddr != 6'(writes)) begin
          fail($sformatf("write %0d to address %0d", writes, mat_waddr));
        end
        if ({1'b0, mat_wdata} != sum_lines[block * SUMS + writes]) begin
          fail($sformatf("sum %0d is %h, expected %h", writes, mat_wdata, sum_lines[block * SUMS + writes][63:0]));
        end
        if (mat_wlast != (writes == SUMS - 1)) begin
          fail($sformatf("mat_wlast wrong at write %0d", writes));
        end
      end
      writes <= writes + 1;
    end
    if (!rst && write_expected && writes > 0 && writes < SUMS && !mat_we) begin
      fail("gap in the write-out");
    end
  end

  // Expect busy from the cycle after the first position to the cycle of the last write
  always @(posedge clk) begin
    if (rst) begin
      busy_expected <= 1'b0;
    end else if (pos_valid && pos_first) begin
      busy_expected <= 1'b1;
    end else if (mat_wlast) begin
      busy_expected <= 1'b0;
    end
    if (!rst && busy != busy_expected) begin
      fail($sformatf("busy is %0d", busy));
    end
  end

  // Wait a number of cycles
  task automatic idle(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Fill a bank with garbage
  task automatic scramble_banks();
    for (int a = 0; a < 256; a++) begin
      luma_bank[a] = {$urandom, $urandom};
      chroma_bank[a] = {$urandom, $urandom};
    end
  endtask

  // Load the banks of block b, whose beats start at line beat_base
  task automatic load_block(input int b, input int beat_base);
    logic [31:0] descriptor;
    int luma_beats;
    descriptor = desc_lines[b][31:0];
    block = b;
    width = size_of(descriptor[1:0]);
    height = size_of(descriptor[3:2]);
    block_above = descriptor[4];
    block_left = descriptor[5];
    words_per_row = (width == 4) ? 2 : (width == 8) ? 3 : 4;
    template_count = 6 * (width + 6) + 6 * height;
    region_words = (height + 8) * words_per_row;
    chroma_words = template_count / 3;
    luma_beats = luma_beats_of(width, height);
    scramble_banks();
    for (int a = 0; a < region_words; a++) begin
      luma_bank[a] = luma_lines[b * BLOCK_LUMA_WORDS + a][63:0];
    end
    for (int j = 0; j < chroma_words; j++) begin
      chroma_bank[j] = beat_lines[beat_base + luma_beats + j][63:0] & 64'h0fff_ffff_ffff_ffff;
    end
  endtask

  // Pulse start with the block's size and availability; other cycles carry random values
  task automatic start_block();
    logic [31:0] descriptor;
    descriptor = desc_lines[block][31:0];
    positions = 0;
    reads_done_count = 0;
    reads_finished = 1'b0;
    writes = 0;
    ready_seen = 1'b0;
    write_expected = 1'b0;
    block_open = 1'b1;
    start = 1'b1;
    wcode = descriptor[1:0];
    hcode = descriptor[3:2];
    above_avail = descriptor[4];
    left_avail = descriptor[5];
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    wcode = 2'($urandom);
    hcode = 2'($urandom);
    above_avail = 1'($urandom);
    left_avail = 1'($urandom);
  endtask

  // Run block b from start to the end of its write-out
  task automatic run_block(input int b, input int beat_base);
    int wait_cycles;
    int stray_go;
    load_block(b, beat_base);
    start_block();

    // Pulse a stray writeout_go while accumulating, which must be ignored
    stray_go = 20 + $urandom % 60;
    wait_cycles = 0;
    while (!sums_ready && wait_cycles < TIMEOUT) begin
      if (wait_cycles == stray_go) begin
        writeout_go = 1'b1;
      end else begin
        writeout_go = 1'b0;
      end
      @(negedge clk);
      wait_cycles++;
    end
    writeout_go = 1'b0;
    if (!sums_ready) begin
      fail("sums_ready never rose");
      return;
    end
    ready_cycle = cycle;
    $display("block %0d %0dx%0d above %0d left %0d: %0d cycles from start to sums_ready", b, width, height, block_above, block_left, ready_cycle - start_cycle);
    if (positions != template_count) begin
      fail($sformatf("%0d positions, expected %0d", positions, template_count));
    end
    if (reads_done_count != 1) begin
      fail($sformatf("reads_done pulsed %0d times", reads_done_count));
    end

    // Hold the sums a while, then write them out
    idle($urandom % 12);
    if (!sums_ready) begin
      fail("sums_ready fell before writeout_go");
    end
    writeout_go = 1'b1;
    write_expected = 1'b1;
    @(negedge clk);
    writeout_go = 1'b0;
    wait_cycles = 0;
    while (!mat_wlast && wait_cycles < 60) begin
      if (sums_ready) begin
        fail("sums_ready still high after writeout_go");
      end
      @(negedge clk);
      wait_cycles++;
    end
    if (!mat_wlast) begin
      fail("write-out never ended");
      return;
    end
    @(negedge clk);
    if (writes != SUMS) begin
      fail($sformatf("%0d writes, expected %0d", writes, SUMS));
    end
    block_open = 1'b0;
  endtask

  // Start a block and reset the units part way through it
  task automatic reset_in_block(input int beat_base);
    int delay;
    load_block(0, beat_base);
    start_block();
    delay = 5 + $urandom % 400;
    for (int c = 0; c < delay; c++) begin
      @(negedge clk);
    end
    rst = 1'b1;
    block_open = 1'b0;
    idle(2);
    rst = 1'b0;
    idle(20);
    if (pos_valid || luma_re || chroma_re || sums_ready || busy || mat_we) begin
      fail("activity after a reset in mid-block");
    end
    $display("reset after %0d cycles of block 0: units idle", delay);
  endtask

  // Read a vector file, failing when it is missing
  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      $fatal(1, "missing vector file");
    end
    $fclose(handle);
  endtask

  string case_path;
  int blocks;
  int beat_base;
  int block_beats;
  int seed;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case=<path prefix> given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int i = 0; i <= MAX_BLOCKS; i++) begin
      desc_lines[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i <= MAX_BLOCKS * SUMS; i++) begin
      sum_lines[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i <= MAX_BLOCKS * MAX_BLOCK_BEATS; i++) begin
      beat_lines[i] = {1'b1, 64'd0};
    end
    for (int i = 0; i <= MAX_BLOCKS * BLOCK_LUMA_WORDS; i++) begin
      luma_lines[i] = {1'b1, 64'd0};
    end
    require_file({case_path, ".desc.hex"});
    require_file({case_path, ".beats.hex"});
    require_file({case_path, ".luma.hex"});
    require_file({case_path, ".sums.hex"});
    $readmemh({case_path, ".desc.hex"}, desc_lines);
    $readmemh({case_path, ".beats.hex"}, beat_lines);
    $readmemh({case_path, ".luma.hex"}, luma_lines);
    $readmemh({case_path, ".sums.hex"}, sum_lines);

    // Count blocks and check the other files against them
    blocks = 0;
    while (blocks < MAX_BLOCKS && !desc_lines[blocks][64]) begin
      blocks++;
    end
    if (blocks == 0 || !desc_lines[blocks][64]) begin
      $fatal(1, "descriptor file empty or longer than %0d blocks", MAX_BLOCKS);
    end
    if (sum_lines[blocks * SUMS - 1][64] || !sum_lines[blocks * SUMS][64]) begin
      $fatal(1, "sums file does not hold %0d sums for each of %0d blocks", SUMS, blocks);
    end

    if (luma_lines[blocks * BLOCK_LUMA_WORDS - 1][64] || !luma_lines[blocks * BLOCK_LUMA_WORDS][64]) begin
      $fatal(1, "luma file does not hold %0d words for each of %0d blocks", BLOCK_LUMA_WORDS, blocks);
    end

    // Check the beats file against the block sizes
    beat_base = 0;
    for (int b = 0; b < blocks; b++) begin
      beat_base += luma_beats_of(size_of(desc_lines[b][1:0]), size_of(desc_lines[b][3:2]));
      beat_base += (6 * (size_of(desc_lines[b][1:0]) + 6) + 6 * size_of(desc_lines[b][3:2])) / 3;
    end
    if (beat_lines[beat_base - 1][64] || !beat_lines[beat_base][64]) begin
      $fatal(1, "beats file does not hold the %0d beats of its blocks", beat_base);
    end
    $display("case %s: %0d blocks, LANES %0d, K %0d", case_path, blocks, LANES, K);

    // Reset, then reset again in the middle of block 0
    scramble_banks();
    idle(4);
    rst = 1'b0;
    idle(3);
    reset_in_block(0);

    // Run every block
    beat_base = 0;
    for (int b = 0; b < blocks; b++) begin
      idle($urandom % 3);
      run_block(b, beat_base);
      block_beats = luma_beats_of(width, height) + template_count / 3;
      beat_base += block_beats;
    end

    idle(10);
    if (errors != 0) begin
      $display("FAIL %s LANES %0d: %0d errors", case_path, LANES, errors);
      $fatal(1, "s2 bench failed");
    end
    $display("PASS %s LANES %0d: %0d blocks", case_path, LANES, blocks);
    $finish;
  end

endmodule
