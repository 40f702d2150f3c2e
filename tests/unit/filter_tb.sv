// Filter unit testbench

module filter_tb;

  localparam int MAX_BLOCKS = 512;
  localparam int BLOCK_WORDS = 96;
  localparam int MAX_PREDICTIONS = MAX_BLOCKS * 256;
  localparam int WATCHDOG_CYCLES = 200000;

  // Unit ports
  logic         clk;
  logic         rst;
  logic         coef_load;
  logic         coef_set;
  logic [115:0] coef_cb_in;
  logic [115:0] coef_cr_in;
  logic         start;
  logic         set;
  logic [1:0]   wcode;
  logic [1:0]   hcode;
  logic [63:0]  luma_rdata;
  logic         pred_ready;
  logic         luma_re;
  logic [7:0]   luma_raddr;
  logic         pred_valid_q;
  logic [19:0]  pred_data;
  logic         reads_done;
  logic         done;

  ccp_filter dut (
    .clk(clk),
    .rst(rst),
    .coef_load(coef_load),
    .coef_set(coef_set),
    .coef_cb_in(coef_cb_in),
    .coef_cr_in(coef_cr_in),
    .start(start),
    .set(set),
    .wcode(wcode),
    .hcode(hcode),
    .luma_rdata(luma_rdata),
    .pred_ready(pred_ready),
    .luma_re(luma_re),
    .luma_raddr(luma_raddr),
    .pred_valid_q(pred_valid_q),
    .pred_data(pred_data),
    .reads_done(reads_done),
    .done(done)
  );

  // Case vectors; unused entries keep a marker above the data width
  logic [119:0] coef_file [2 * MAX_BLOCKS + 1];
  logic [63:0]  luma_file [BLOCK_WORDS * MAX_BLOCKS + 1];
  logic [31:0]  desc_file [MAX_BLOCKS + 1];
  logic [23:0]  pred_file [MAX_PREDICTIONS + 1];
  int           block_first [MAX_BLOCKS + 1];
  int           block_count;
  int           prediction_total;

  // Luma banks, each behind a capture register
  logic [63:0] bank [4][256];
  logic [1:0]  bank_owner;
  logic        macro_read;
  logic [63:0] macro_out;
  logic [63:0] capture;

  // Bench state
  int          cycle;
  int          errors;
  int          stall_mode;
  int          checking;
  int          started;
  int          loaded;
  int          reads_finished;
  int          transferred;
  int          reading;
  int          start_cycle [MAX_BLOCKS];
  int          first_valid_cycle [MAX_BLOCKS];
  int          last_transfer_cycle [MAX_BLOCKS];
  int          ready_hold;
  int          ready_pattern;
  logic        previous_stalled;
  logic [19:0] previous_data;
  logic        done_due;
  int          figure_count;
  int          figure_total_min;
  int          figure_total_max;
  int          figure_fill_min;
  int          figure_fill_max;
  int          figure_interval_min;
  int          figure_interval_max;

  // Drive the clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = !clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Model the single-port bank: word on rd_out after the read edge, in the capture register one edge later
  always @(posedge clk) begin
    macro_read <= luma_re;
    macro_out <= luma_re ? bank[bank_owner][luma_raddr] : {$urandom, $urandom};
    capture <= macro_read ? macro_out : {$urandom, $urandom};
  end

  assign luma_rdata = capture;

  // Report a failure
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL filter_tb: too many errors");
      $finish;
    end
  endtask

  // Fill a bank with noise so that a late read is caught
  task automatic scramble_bank(input int index);
    for (int word = 0; word < 256; word++) begin
      bank[index][word] = {$urandom, $urandom};
    end
  endtask

  // Pick pred_ready: steady, random, or long stalls
  always @(negedge clk) begin
    if (stall_mode == 0) begin
      pred_ready <= 1'b1;
    end else begin
      if (ready_hold == 0) begin
        ready_pattern = $urandom_range(0, 9);
        ready_hold = ready_pattern == 9 ? $urandom_range(500, 3000) : $urandom_range(1, 120);
      end
      ready_hold--;
      if (ready_pattern < 3) begin
        pred_ready <= 1'b1;
      end else if (ready_pattern < 6) begin
        pred_ready <= $urandom_range(0, 1) == 1;
      end else if (ready_pattern < 8) begin
        pred_ready <= $urandom_range(0, 7) == 0;
      end else begin
        pred_ready <= 1'b0;
      end
    end
  end

  // Check the port: order, values, stability and the done pulse, one cycle after a block's last transfer
  always @(posedge clk) begin
    if (rst) begin
      if (done && !done_due) begin
        fail("done during reset");
      end
      done_due = 1'b0;
    end else if (checking != 0) begin
      if ($isunknown({pred_valid_q, luma_re, reads_done, done}) || (pred_valid_q && $isunknown(pred_data))) begin
        fail("unknown value on a control output or a valid prediction");
      end
      if (done != done_due) begin
        fail(done ? "done without a block's last transfer in the cycle before" : "no done in the cycle after a block's last transfer");
      end
      done_due = 1'b0;
      if (previous_stalled && (!pred_valid_q || pred_data != previous_data)) begin
        fail("prediction changed before its transfer");
      end
      if (pred_valid_q && transferred >= prediction_total) begin
        fail("prediction beyond the end of the case");
      end else if (pred_valid_q) begin
        int block;
        block = 0;
        while (block + 1 < block_count && block_first[block + 1] <= transferred) begin
          block++;
        end
        if (block >= started) begin
          fail($sformatf("prediction of block %0d before its start", block));
        end
        if (transferred == block_first[block] && first_valid_cycle[block] < 0) begin
          first_valid_cycle[block] = cycle;
        end
        if (pred_ready) begin
          if (pred_data != pred_file[transferred][19:0]) begin
            fail($sformatf("prediction %0d (block %0d, position %0d): got %05x, expected %05x", transferred, block, transferred - block_first[block], pred_data, pred_file[transferred][19:0]));
          end
          done_due = transferred + 1 == block_first[block + 1];
          last_transfer_cycle[block] = cycle;
          transferred++;
        end
      end
      previous_stalled = pred_valid_q && !pred_ready;
      previous_data = pred_data;
      if (luma_re && reading == 0) begin
        fail("luma read while no block is reading");
      end
      if (luma_re && int'(luma_raddr) >= BLOCK_WORDS) begin
        fail($sformatf("luma read of word %0d", luma_raddr));
      end
      if (reads_done) begin
        if (reads_finished >= started) begin
          fail("reads_done without a block");
        end
        reads_finished++;
      end
    end
  end

  // Read one case's vectors and check their lengths
  task automatic load_case(input string directory, input string name, input int blocks);
    for (int index = 0; index <= MAX_BLOCKS; index++) begin
      desc_file[index] = 32'hFFFF_FFFF;
    end
    for (int index = 0; index <= 2 * MAX_BLOCKS; index++) begin
      coef_file[index] = {4'hF, 116'd0};
    end
    for (int index = 0; index <= BLOCK_WORDS * MAX_BLOCKS; index++) begin
      luma_file[index] = 64'hF000_0000_0000_0000;
    end
    for (int index = 0; index <= MAX_PREDICTIONS; index++) begin
      pred_file[index] = 24'hF0_0000;
    end
    $readmemh({directory, "/", name, ".desc.hex"}, desc_file);
    $readmemh({directory, "/", name, ".coef.hex"}, coef_file);
    $readmemh({directory, "/", name, ".luma.hex"}, luma_file);
    $readmemh({directory, "/", name, ".pred.hex"}, pred_file);
    block_count = blocks;
    prediction_total = 0;
    for (int block = 0; block < blocks; block++) begin
      int width;
      int height;
      width = desc_file[block][1:0] == 2'd0 ? 4 : (desc_file[block][1:0] == 2'd1 ? 8 : 16);
      height = desc_file[block][3:2] == 2'd0 ? 4 : (desc_file[block][3:2] == 2'd1 ? 8 : 16);
      block_first[block] = prediction_total;
      prediction_total += width * height;
      if (coef_file[2 * block][119:116] != 4'd0 || coef_file[2 * block + 1][119:116] != 4'd0) begin
        fail($sformatf("%s: coefficients of block %0d missing", name, block));
      end
      if (luma_file[BLOCK_WORDS * block + BLOCK_WORDS - 1][63:60] != 4'd0) begin
        fail($sformatf("%s: luma image of block %0d missing", name, block));
      end
    end
    block_first[blocks] = prediction_total;
    if (desc_file[blocks - 1] == 32'hFFFF_FFFF || desc_file[blocks] != 32'hFFFF_FFFF) begin
      fail($sformatf("%s: descriptor count differs from %0d", name, blocks));
    end
    if (coef_file[2 * blocks][119:116] != 4'hF) begin
      fail($sformatf("%s: more coefficient lines than blocks", name));
    end
    if (luma_file[BLOCK_WORDS * blocks][63:60] != 4'hF) begin
      fail($sformatf("%s: more luma words than blocks", name));
    end
    if (pred_file[prediction_total - 1][23:20] != 4'd0 || pred_file[prediction_total][23:20] != 4'hF) begin
      fail($sformatf("%s: prediction count differs from %0d", name, prediction_total));
    end
  endtask

  // Run every block of the loaded case back to back
  task automatic run_case(input string name);
    int timeout;
    int start_wait;
    int load_wait;
    started = 0;
    loaded = 0;
    reads_finished = 0;
    transferred = 0;
    reading = 0;
    previous_stalled = 1'b0;
    for (int block = 0; block < block_count; block++) begin
      first_valid_cycle[block] = -1;
    end
    checking = 1;
    start_wait = 0;
    load_wait = 0;
    timeout = 0;
    while (transferred < prediction_total || reads_finished < block_count) begin
      @(negedge clk);
      coef_load = 1'b0;
      start = 1'b0;
      timeout++;
      if (timeout > WATCHDOG_CYCLES) begin
        fail($sformatf("%s: stuck with %0d of %0d predictions, %0d blocks started", name, transferred, prediction_total, started));
        break;
      end

      // Scramble a bank as soon as its block has finished reading
      if (reads_done) begin
        scramble_bank((reads_finished) % 4);
        reading = 0;
      end

      // Start the next block once its set is loaded and the previous block has finished reading
      if (start_wait > 0) begin
        start_wait--;
      end else if (started < block_count && loaded > started && reads_finished + (reads_done ? 1 : 0) >= started) begin
        start = 1'b1;
        set = started[0];
        wcode = desc_file[started][1:0];
        hcode = desc_file[started][3:2];
        bank_owner = 2'(started % 4);
        for (int word = 0; word < 256; word++) begin
          bank[started % 4][word] = word < BLOCK_WORDS ? luma_file[BLOCK_WORDS * started + word] : {$urandom, $urandom};
        end
        start_cycle[started] = cycle;
        reading = 1;
        started++;
        start_wait = stall_mode == 0 ? 0 : $urandom_range(0, 3) == 0 ? $urandom_range(0, 60) : 0;
      end else begin
        set = 1'($urandom_range(0, 1));
        wcode = 2'($urandom_range(0, 3));
        hcode = 2'($urandom_range(0, 3));
      end

      // Load the next set once its previous user has finished and the block before it runs
      if (load_wait > 0) begin
        load_wait--;
      end else if (loaded < block_count && loaded <= started && (loaded < 2 || reads_finished + (reads_done ? 1 : 0) >= loaded - 1)) begin
        coef_load = 1'b1;
        coef_set = loaded[0];
        coef_cb_in = coef_file[2 * loaded][115:0];
        coef_cr_in = coef_file[2 * loaded + 1][115:0];
        loaded++;
        load_wait = stall_mode == 0 ? 0 : $urandom_range(0, 40);
      end else begin
        coef_set = 1'($urandom_range(0, 1));
        coef_cb_in = 116'({4{$urandom}});
        coef_cr_in = 116'({4{$urandom}});
      end
    end
    start = 1'b0;
    coef_load = 1'b0;

    // Stay quiet after the last block
    repeat (20) begin
      @(negedge clk);
      if (pred_valid_q || luma_re || reads_done) begin
        fail($sformatf("%s: activity after the last block", name));
      end
    end
    checking = 0;
  endtask

  // Reset in mid-traffic, then check that the unit is quiet
  task automatic reset_in_traffic(input int cycles_before);
    coef_load = 1'b1;
    coef_set = 1'b0;
    coef_cb_in = coef_file[0][115:0];
    coef_cr_in = coef_file[1][115:0];
    @(negedge clk);
    coef_load = 1'b0;
    start = 1'b1;
    set = 1'b0;
    wcode = 2'd2;
    hcode = 2'd2;
    bank_owner = 2'd0;
    @(negedge clk);
    start = 1'b0;
    repeat (cycles_before) begin
      @(negedge clk);
    end
    rst = 1'b1;
    start = 1'b1;
    coef_load = 1'b1;
    @(negedge clk);
    start = 1'b0;
    coef_load = 1'b0;
    if (pred_valid_q || luma_re || reads_done) begin
      fail("outputs active after a reset edge");
    end
    rst = 1'b0;
    @(posedge clk);
    #1;
    if (pred_valid_q || luma_re || reads_done || done) begin
      fail("outputs active in the first cycle after reset");
    end
    $display("filter_tb: reset checked after %0d cycles of traffic", cycles_before);
  endtask

  // Measure start to last prediction and the fill, 16x16 blocks only
  task automatic collect_figures();
    for (int block = 0; block < block_count; block++) begin
      if (block_first[block + 1] - block_first[block] == 256) begin
        int total;
        int fill;
        total = last_transfer_cycle[block] - start_cycle[block];
        fill = first_valid_cycle[block] - start_cycle[block];
        if (figure_count == 0 || total < figure_total_min) figure_total_min = total;
        if (figure_count == 0 || total > figure_total_max) figure_total_max = total;
        if (figure_count == 0 || fill < figure_fill_min) figure_fill_min = fill;
        if (figure_count == 0 || fill > figure_fill_max) figure_fill_max = fill;
        if (block > 0 && block_first[block] - block_first[block - 1] == 256) begin
          int interval;
          interval = start_cycle[block] - start_cycle[block - 1];
          if (figure_interval_min == 0 || interval < figure_interval_min) figure_interval_min = interval;
          if (interval > figure_interval_max) figure_interval_max = interval;
        end
        figure_count++;
      end
    end
  endtask

  initial begin
    string directory;
    string list_name;
    string line;
    string name;
    int list;
    int blocks;
    int seed;
    int cases;
    int fields;
    errors = 0;
    cycle = 0;
    checking = 0;
    figure_count = 0;
    figure_interval_min = 0;
    figure_interval_max = 0;
    ready_hold = 0;
    ready_pattern = 0;
    done_due = 1'b0;
    pred_ready = 1'b1;
    rst = 1'b1;
    start = 1'b0;
    coef_load = 1'b0;
    coef_set = 1'b0;
    coef_cb_in = '0;
    coef_cr_in = '0;
    set = 1'b0;
    wcode = 2'd0;
    hcode = 2'd0;
    bank_owner = 2'd0;
    for (int index = 0; index < 4; index++) begin
      scramble_bank(index);
    end
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("filter_tb: cases from %s, %s", directory, stall_mode == 0 ? "pred_ready held high" : "random pred_ready with long stalls");

    // Hold reset, then run the first case into a reset
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    list_name = {directory, "/cases.txt"};
    list = $fopen(list_name, "r");
    if (list == 0) begin
      $display("FAIL filter_tb: cannot open %s", list_name);
      $finish;
    end
    cases = 0;
    while ($fgets(line, list) != 0) begin
      fields = $sscanf(line, "%s %d", name, blocks);
      if (fields != 2 || name.substr(0, 1) == "//" || name.substr(0, 0) == "#") begin
        continue;
      end
      if (blocks < 1 || blocks > MAX_BLOCKS) begin
        fail($sformatf("%s: %0d blocks", name, blocks));
        continue;
      end
      load_case(directory, name, blocks);
      if (cases == 0) begin
        for (int word = 0; word < BLOCK_WORDS; word++) begin
          bank[0][word] = luma_file[word];
        end
        reset_in_traffic(stall_mode == 0 ? 40 : $urandom_range(1, 300));
      end
      $display("filter_tb: case %s, %0d blocks, %0d predictions", name, blocks, prediction_total);
      run_case(name);
      if (stall_mode == 0) begin
        collect_figures();
      end
      cases++;
    end
    $fclose(list);
    if (cases == 0) begin
      fail("no case in the list");
    end
    if (stall_mode == 0 && figure_count > 0) begin
      $display("FIGURE filter_16x16_start_to_last %0d..%0d cycles over %0d blocks", figure_total_min, figure_total_max, figure_count);
      $display("FIGURE filter_16x16_fill %0d..%0d cycles", figure_fill_min, figure_fill_max);
      if (figure_interval_max > 0) begin
        $display("FIGURE filter_16x16_start_interval %0d..%0d cycles", figure_interval_min, figure_interval_max);
      end
    end
    if (errors == 0) begin
      $display("PASS filter_tb: %0d cases", cases);
    end else begin
      $display("FAIL filter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
