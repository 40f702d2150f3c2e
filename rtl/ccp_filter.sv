// Hermon-CCP filter stage

module ccp_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         coef_load,
  input  logic         coef_set,
  input  logic [115:0] coef_cb_in,
  input  logic [115:0] coef_cr_in,
  input  logic         start,
  input  logic         set,
  input  logic [1:0]   wcode,
  input  logic [1:0]   hcode,
  input  logic [63:0]  luma_rdata,
  input  logic         pred_ready,
  output logic         luma_re,
  output logic [7:0]   luma_raddr,
  output logic         pred_valid_q,
  output logic [19:0]  pred_data,
  output logic         reads_done,
  output logic         done
);

  // Copies of the set bit in stage 2, one for each component's tap
  localparam int SET_COPIES = 14;

  // Coefficient sets, {c6, c5 .. c0}
  logic [115:0] coef_cb [2];
  logic [115:0] coef_cr [2];

  // Block parameters
  logic [3:2] height_last_high;
  logic [3:0] width_last;
  logic [3:0] height_last;
  logic [1:0] words_last;
  logic       block_set;

  // Row reader
  logic [7:0] read_addr;
  logic [1:0] read_word;
  logic [4:0] rows_left;
  logic       row_open;
  logic       begin_row;
  logic       request;
  logic       request_last;
  logic [1:0] request_word;
  logic       landing_valid [2];
  logic       landing_last [2];
  logic [1:0] landing_word [2];

  // Three-row window and the incoming row
  // The top row keeps only the samples that the north tap reads, columns 1 to 16.
  logic [169:10] row_top;
  logic [179:0] row_middle;
  logic [179:0] row_bottom;
  logic [179:0] row_next;
  logic       next_claimed;
  logic       next_full;
  logic [1:0] window_rows;
  logic       shift;
  logic       consume;

  // Position generator
  logic [3:0] position_x;
  logic [3:0] position_y;
  logic       positions_left;
  logic       issue;
  logic       row_end;
  logic       block_end;

  // Pipeline control
  logic advance;

  // Stage 1: regressor samples
  logic       s1_valid;
  logic       s1_last;
  logic       s1_set;
  logic [9:0] s1_center;
  logic [9:0] s1_north;
  logic [9:0] s1_south;
  logic [9:0] s1_west;
  logic [9:0] s1_east;

  // Stage 2: Booth digits of the regressor
  // Digits 0 to 4 are held. Digit 5 of a 10-bit unsigned value is +1 exactly when bit 9 is set,
  // which is digit 4's sign, so its own registers would hold two constants and a copy.
  logic        s2_valid;
  logic        s2_last;
  logic [SET_COPIES-1:0] s2_set;
  logic [4:0]  s2_negative [6];
  logic [4:0]  s2_single [6];
  logic [4:0]  s2_double [6];
  logic [5:0]  digits_negative;
  logic [5:0]  digits_single;
  logic [5:0]  digits_double;
  logic [19:0] square;
  logic [9:0]  regressor [6];

  // Stage 3: partial products reduced to three rows per component
  localparam int PRODUCT_ROWS = 36;
  localparam int TREE_ROWS = PRODUCT_ROWS + 2;
  localparam int LEVELS = 7;

  // Every row carries its sign bit inverted. This constant subtracts the offsets that
  // the inversion adds (2^(16+2k) for each regressor and digit k, 2^28 for the bias)
  // and adds the rounding half 512, all modulo 2^32.
  localparam logic [31:0] ROW_CONSTANT = 32'hD002_0200;

  // The three rows that the tree leaves hold constant bits whatever the inputs: row 0 bits 31:30
  // are 1, row 1 bits 31:29 and 3:0 and row 2 bits 31:30 and 9:0 are 0. Row 0 bits 3:0 meet only
  // zeros in the other rows, so they carry nothing into the rounded result. Only the other bits are
  // held, and s3_rows puts the constants back.
  logic               s3_valid;
  logic               s3_last;
  logic [29:4]        s3_row0 [2];
  logic [28:4]        s3_row1 [2];
  logic [29:10]       s3_row2 [2];
  logic [31:0]        s3_rows [2][3];
  logic [115:0]       coefficients [2];
  logic [16:0]        magnitude;
  logic [16:0]        selected;
  logic [31:0]        tree [2][LEVELS + 1][TREE_ROWS];
  int                 level_rows;
  logic [31:0]        row_sum [2];
  logic [31:0]        row_carry [2];
  logic [31:0]        total [2];
  logic [9:0]         prediction [2];

  // Stage 4: rounded sums, bits 31:10 of each
  logic        s4_valid;
  logic        s4_last;
  logic [21:0] s4_sum [2];
  logic [19:0] clipped;

  // Output queue of the port register and three entries behind it
  logic        head_last;
  logic        stored_last [3];
  logic [19:0] stored_data [3];
  logic [1:0]  read_slot;
  logic [1:0]  write_slot;
  logic [1:0]  stored_count;
  logic        push;
  logic        refill;
  logic        refill_last;
  logic [19:0] refill_data;
  logic        head_take;
  logic        head_load;

  // Radix-4 Booth digits 0 to 4 of an unsigned regressor, digit k from bits 2k+1, 2k, 2k-1
  function automatic logic [4:0] booth_negative(input logic [9:0] value);
    logic [12:0] padded;
    padded = {2'b00, value, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      booth_negative[digit] = padded[2 * digit + 2];
    end
  endfunction

  function automatic logic [4:0] booth_single(input logic [9:0] value);
    logic [12:0] padded;
    padded = {2'b00, value, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      booth_single[digit] = padded[2 * digit + 1] ^ padded[2 * digit];
    end
  endfunction

  function automatic logic [4:0] booth_double(input logic [9:0] value);
    logic [12:0] padded;
    padded = {2'b00, value, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      booth_double[digit] = padded[2 * digit + 2] ? !padded[2 * digit + 1] && !padded[2 * digit] : padded[2 * digit + 1] && padded[2 * digit];
    end
  endfunction

  // Load a coefficient set
  always_ff @(posedge clk) begin
    if (coef_load) begin
      coef_cb[coef_set] <= coef_cb_in;
      coef_cr[coef_set] <= coef_cr_in;
    end
  end

  // Latch the block parameters. The last row 3, 7 or 15 keeps only bits 3:2, since a register
  // of the bits that are 1 for every size is removed by synthesis and the RTL comparison then
  // finds its readers free. The last column follows from words_last, since a register of its
  // bit 3 would copy words_last[1].
  always_ff @(posedge clk) begin
    if (rst) begin
      height_last_high <= 2'd0;
      words_last <= 2'd0;
      block_set <= 1'b0;
    end else if (start) begin
      height_last_high <= hcode == 2'd0 ? 2'd0 : (hcode == 2'd1 ? 2'd1 : 2'd3);
      words_last <= wcode == 2'd0 ? 2'd0 : (wcode == 2'd1 ? 2'd1 : 2'd2);
      block_set <= set;
    end
  end

  // The last column's bits 3:2 are 00, 01 or 11 as words_last is 0, 1 or 2
  assign width_last = {words_last[1], words_last != 2'd0, 2'b11};
  assign height_last = {height_last_high, 2'b11};

  // Start a row when the incoming row buffer is free or empties this cycle
  assign begin_row = !row_open && rows_left != 5'd0 && (!next_claimed || shift);
  assign request = begin_row || row_open;
  assign request_last = read_word == words_last;

  // Request rows y = -1 .. H, words 1 .. words_last + 1 of each
  always_ff @(posedge clk) begin
    if (rst) begin
      read_addr <= 8'd0;
      read_word <= 2'd0;
      rows_left <= 5'd0;
      row_open <= 1'b0;
    end else if (start) begin
      read_addr <= wcode == 2'd0 ? 8'd13 : (wcode == 2'd1 ? 8'd19 : 8'd25);
      read_word <= 2'd0;
      rows_left <= (hcode == 2'd0 ? 5'd6 : (hcode == 2'd1 ? 5'd10 : 5'd18));
      row_open <= 1'b0;
    end else if (request) begin
      read_addr <= read_addr + (request_last ? 8'd2 : 8'd1);
      read_word <= request_last ? 2'd0 : read_word + 2'd1;
      row_open <= !request_last;
      if (begin_row) begin
        rows_left <= rows_left - 5'd1;
      end
    end
  end

  // Present the read request from registers
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_re <= 1'b0;
      luma_raddr <= 8'd0;
      request_word <= 2'd0;
    end else begin
      luma_re <= request && !start;
      luma_raddr <= read_addr;
      request_word <= read_word;
    end
  end

  // Track each read until its word is on luma_rdata
  always_ff @(posedge clk) begin
    if (rst) begin
      landing_valid[0] <= 1'b0;
      landing_valid[1] <= 1'b0;
    end else begin
      landing_valid[0] <= luma_re;
      landing_valid[1] <= landing_valid[0];
    end
    landing_word[0] <= request_word;
    landing_word[1] <= landing_word[0];
    landing_last[0] <= request_word == words_last;
    landing_last[1] <= landing_last[0];
  end

  // Fill the incoming row from the capture register
  // A case per word, since Yosys read the indexed part-select write wrongly
  always_ff @(posedge clk) begin
    if (landing_valid[1]) begin
      case (landing_word[1])
        2'd0: row_next[59:0] <= luma_rdata[59:0];
        2'd1: row_next[119:60] <= luma_rdata[59:0];
        default: row_next[179:120] <= luma_rdata[59:0];
      endcase
    end
  end

  // Shift the window by one row
  assign row_end = position_x == width_last;
  assign block_end = row_end && position_y == height_last;
  assign issue = positions_left && advance && window_rows == 2'd3;
  assign consume = issue && row_end;
  assign shift = next_full && (window_rows != 2'd3 || consume);

  always_ff @(posedge clk) begin
    if (shift) begin
      row_top <= row_middle[169:10];
      row_middle <= row_bottom;
      row_bottom <= row_next;
    end
  end

  // Count window rows and incoming row state
  always_ff @(posedge clk) begin
    if (rst || start) begin
      window_rows <= 2'd0;
      next_claimed <= 1'b0;
      next_full <= 1'b0;
    end else begin
      window_rows <= window_rows + {1'b0, shift} - {1'b0, consume};
      next_claimed <= begin_row || (next_claimed && !shift);
      next_full <= (landing_valid[1] && landing_last[1]) || (next_full && !shift);
    end
  end

  // Step through the block in raster order
  always_ff @(posedge clk) begin
    if (rst) begin
      position_x <= 4'd0;
      position_y <= 4'd0;
      positions_left <= 1'b0;
    end else if (start) begin
      position_x <= 4'd0;
      position_y <= 4'd0;
      positions_left <= 1'b1;
    end else if (issue) begin
      position_x <= row_end ? 4'd0 : position_x + 4'd1;
      position_y <= row_end ? position_y + 4'd1 : position_y;
      positions_left <= !block_end;
    end
  end

  // Stall every stage while the output queue is full
  assign advance = stored_count != 2'd3;

  // Stage 1: pick the cross of samples
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_set <= 1'b0;
    end else if (advance) begin
      s1_valid <= issue;
      s1_last <= block_end;
      s1_set <= block_set;
    end
    if (issue) begin
      s1_center <= row_middle[10 * position_x + 10 +: 10];
      s1_west <= row_middle[10 * position_x +: 10];
      s1_east <= row_middle[10 * position_x + 20 +: 10];
      s1_north <= row_top[10 * position_x + 10 +: 10];
      s1_south <= row_bottom[10 * position_x + 10 +: 10];
    end
  end

  // Stage 2: square the center, Booth-encode every regressor
  assign square = s1_center * s1_center + 20'd512;
  assign regressor[0] = s1_center;
  assign regressor[1] = s1_north;
  assign regressor[2] = s1_south;
  assign regressor[3] = s1_west;
  assign regressor[4] = s1_east;
  assign regressor[5] = square[19:10];

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_last <= s1_last;
    end
    if (advance && s1_valid) begin
      for (int index = 0; index < 6; index++) begin
        s2_negative[index] <= booth_negative(regressor[index]);
        s2_single[index] <= booth_single(regressor[index]);
        s2_double[index] <= booth_double(regressor[index]);
      end
    end
  end

  // Copy the set bit for each tap
  // One register driving all 232 set multiplexers needed a repeater tree longer than the rest of the
  // stage. Synthesis merges equal flip-flops, so each copy is a process of its own marked keep.
  for (genvar copy = 0; copy < SET_COPIES; copy++) begin : gen_set
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        s2_set[copy] <= 1'b0;
      end else if (advance) begin
        s2_set[copy] <= s1_set;
      end
    end
  end

  // Select the position's coefficient set, copy 7 k + i for component k and tap i
  always_comb begin
    for (int tap = 0; tap < 6; tap++) begin
      coefficients[0][16 * tap +: 16] = coef_cb[s2_set[tap]][16 * tap +: 16];
      coefficients[1][16 * tap +: 16] = coef_cr[s2_set[7 + tap]][16 * tap +: 16];
    end
    coefficients[0][115:96] = coef_cb[s2_set[6]][115:96];
    coefficients[1][115:96] = coef_cr[s2_set[13]][115:96];
  end

  // Build the partial product rows and reduce them in carry-save form
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      for (int level = 0; level <= LEVELS; level++) begin
        for (int row = 0; row < TREE_ROWS; row++) begin
          tree[component][level][row] = 32'd0;
        end
      end

      // Add one row per Booth digit and regressor, sign bits inverted
      for (int digit = 0; digit < 6; digit++) begin
        for (int index = 0; index < 6; index++) begin
          digits_negative = {1'b0, s2_negative[index]};
          digits_single = {s2_negative[index][4], s2_single[index]};
          digits_double = {1'b0, s2_double[index]};
          magnitude = 17'd0;
          if (digits_single[digit]) begin
            magnitude = {coefficients[component][16 * index + 15], coefficients[component][16 * index +: 16]};
          end else if (digits_double[digit]) begin
            magnitude = {coefficients[component][16 * index +: 16], 1'b0};
          end
          selected = magnitude ^ {17{digits_negative[digit]}};
          tree[component][0][6 * digit + index] = {15'd0, !selected[16], selected[15:0]} << (2 * digit);
        end
      end

      // Place each negative digit's increment in the free low bits of the next digit's row
      for (int digit = 1; digit < 6; digit++) begin
        for (int index = 0; index < 6; index++) begin
          tree[component][0][6 * digit + index][2 * digit - 2] = s2_negative[index][digit - 1];
        end
      end

      // Add the bias term c6 * 512 as a shifted row
      tree[component][0][PRODUCT_ROWS] = {3'd0, !coefficients[component][115], coefficients[component][114:96], 9'd0};
      tree[component][0][PRODUCT_ROWS + 1] = ROW_CONSTANT;

      // Compress three rows into two per group, carry leftovers: 38, 26, 18, 12, 8, 6, 4, 3 rows
      level_rows = TREE_ROWS;
      for (int level = 0; level < LEVELS; level++) begin
        for (int group = 0; group < TREE_ROWS / 3; group++) begin
          if (group < level_rows / 3) begin
            tree[component][level + 1][2 * group] = tree[component][level][3 * group] ^ tree[component][level][3 * group + 1] ^ tree[component][level][3 * group + 2];
            tree[component][level + 1][2 * group + 1] = ((tree[component][level][3 * group] & tree[component][level][3 * group + 1]) | (tree[component][level][3 * group] & tree[component][level][3 * group + 2]) | (tree[component][level][3 * group + 1] & tree[component][level][3 * group + 2])) << 1;
          end
        end
        for (int row = 0; row < TREE_ROWS; row++) begin
          if (row >= 3 * (level_rows / 3) && row < level_rows) begin
            tree[component][level + 1][row - level_rows / 3] = tree[component][level][row];
          end
        end
        level_rows = level_rows - level_rows / 3;
      end
    end
  end

  // Stage 3: hold three rows per component
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s3_last <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
      s3_last <= s2_last;
    end
    if (advance && s2_valid) begin
      for (int component = 0; component < 2; component++) begin
        s3_row0[component] <= tree[component][LEVELS][0][29:4];
        s3_row1[component] <= tree[component][LEVELS][1][28:4];
        s3_row2[component] <= tree[component][LEVELS][2][29:10];
      end
    end
  end

  // Free the bank and the set once the last position is past the taps
  always_ff @(posedge clk) begin
    if (rst) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= advance && s2_valid && s2_last;
    end
  end

  // Add and round each component
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      s3_rows[component][0] = {2'b11, s3_row0[component], 4'd0};
      s3_rows[component][1] = {3'd0, s3_row1[component], 4'd0};
      s3_rows[component][2] = {2'd0, s3_row2[component], 10'd0};
      row_sum[component] = s3_rows[component][0] ^ s3_rows[component][1] ^ s3_rows[component][2];
      row_carry[component] = ((s3_rows[component][0] & s3_rows[component][1]) | (s3_rows[component][0] & s3_rows[component][2]) | (s3_rows[component][1] & s3_rows[component][2])) << 1;
      total[component] = row_sum[component] + row_carry[component];
    end
  end

  // Stage 4: hold the rounded sums
  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_last <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
      s4_last <= s3_last;
    end
    if (advance && s3_valid) begin
      s4_sum[0] <= total[0][31:10];
      s4_sum[1] <= total[1][31:10];
    end
  end

  // Clip each component to 10 bits
  always_comb begin
    for (int component = 0; component < 2; component++) begin
      if (s4_sum[component][21]) begin
        prediction[component] = 10'd0;
      end else if (s4_sum[component][20:10] != 11'd0) begin
        prediction[component] = 10'd1023;
      end else begin
        prediction[component] = s4_sum[component][9:0];
      end
    end
  end

  assign clipped = {prediction[1], prediction[0]};

  // Write every push behind the head, and refill the head from the oldest entry
  // The refill is formed from registers alone, so pred_ready selects only the head's load and the
  // queue's read count. A push into an empty queue goes on to the head in the same cycle.
  assign push = advance && s4_valid;
  assign refill = stored_count != 2'd0 || push;
  assign refill_last = stored_count != 2'd0 ? stored_last[read_slot] : s4_last;
  assign refill_data = stored_count != 2'd0 ? stored_data[read_slot] : clipped;
  assign head_take = !pred_valid_q || pred_ready;
  assign head_load = head_take && refill;

  // Store each push
  always_ff @(posedge clk) begin
    if (push) begin
      stored_last[write_slot] <= s4_last;
      stored_data[write_slot] <= clipped;
    end
  end

  // Count the entries behind the head
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      stored_count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
      end
      if (head_load) begin
        read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
      end
      stored_count <= stored_count + {1'b0, push} - {1'b0, head_load};
    end
  end

  // Load the port register when it is empty or transferred
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid_q <= 1'b0;
      head_last <= 1'b0;
      pred_data <= 20'd0;
    end else if (head_take) begin
      pred_valid_q <= refill;
      head_last <= refill_last;
      pred_data <= refill_data;
    end
  end

  // Report the block's last transfer at the port one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= pred_valid_q && pred_ready && head_last;
    end
  end

endmodule
