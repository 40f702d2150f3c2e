// Sample stream unpacker and luma downsampler

module ccp_unpack (
  input  logic        clk,
  input  logic        rst,
  input  logic        sample_valid,
  input  logic [63:0] sample_data,
  input  logic        start,
  input  logic [1:0]  wcode,
  input  logic [1:0]  hcode,
  output logic        sample_ready_q,
  output logic        luma_we,
  output logic [7:0]  luma_addr,
  output logic [63:0] luma_wdata,
  output logic        chroma_we,
  output logic [7:0]  chroma_addr,
  output logic [63:0] chroma_wdata,
  output logic        done,
  output logic        stream_error
);

  // Beat header bits
  localparam int HEADER_CHROMA = 3;
  localparam int HEADER_FIRST = 2;
  localparam int HEADER_LAST = 1;
  localparam int HEADER_ROW_START = 0;

  // Port registers
  logic        valid_q;
  logic [63:0] data_q;
  logic        ready_previous_q;
  logic        took;

  // Block shape
  logic [2:0] words_per_row_q;
  logic [4:2] row_last_q;
  logic [6:3] chroma_last_q;
  logic [4:0] beat_last;
  logic [4:0] row_last;
  logic [6:0] chroma_last;
  logic [2:0] shape_words_per_row;
  logic [4:0] shape_row_last;
  logic [6:0] shape_chroma_last;
  logic [8:0] shape_beats;

  // Beat position
  logic [8:0] owed_q;
  logic [8:0] owed_now;
  logic       luma_phase_q;
  logic [4:0] beat_q;
  logic [4:0] row_q;
  logic [6:0] chroma_q;
  logic [7:0] row_base_q;
  logic       row_end;
  logic       block_end;
  logic [3:0] header_expected;
  logic       error_q;

  // Downsampler inputs
  logic [9:0] top [3];
  logic [9:0] bottom [3];
  logic [9:0] previous_top_q [2];
  logic [9:0] previous_bottom_q [2];
  logic [9:0] crossing_even;
  logic [9:0] crossing_odd;
  logic [9:0] inner_value;

  // Downsampled values
  logic       down_valid_q;
  logic [1:0] down_phase_q;
  logic       down_complete_q;
  logic       down_flush_q;
  logic [7:0] down_addr_q;
  logic [9:0] down_first_q;
  logic [9:0] down_second_q;
  logic [49:0] word_q;

  // Last write of the block
  logic last_write_q;

  // Average six luma samples around a downsampled position
  function automatic logic [9:0] downsample(
    input logic [9:0] left_row0,
    input logic [9:0] centre_row0,
    input logic [9:0] right_row0,
    input logic [9:0] left_row1,
    input logic [9:0] centre_row1,
    input logic [9:0] right_row1
  );
    logic [12:0] sum;
    sum = {2'd0, centre_row0, 1'b0} + {3'd0, left_row0} + {3'd0, right_row0}
        + {2'd0, centre_row1, 1'b0} + {3'd0, left_row1} + {3'd0, right_row1};
    return 10'((sum + 13'd4) >> 3);
  endfunction

  // Decode the block shape
  always_comb begin
    case (wcode)
      2'd0: shape_words_per_row = 3'd2;
      2'd1: shape_words_per_row = 3'd3;
      default: shape_words_per_row = 3'd4;
    endcase
    case (hcode)
      2'd0: shape_row_last = 5'd11;
      2'd1: shape_row_last = 5'd15;
      default: shape_row_last = 5'd23;
    endcase
    // Index the size pairs as {W is 4, W is 8, H is 4, H is 8}
    // Last chroma beat, 2(W+6) + 2H - 1
    case ({wcode == 2'd0, wcode == 2'd1, hcode == 2'd0, hcode == 2'd1})
      4'b1010: shape_chroma_last = 7'd27;
      4'b1001: shape_chroma_last = 7'd35;
      4'b1000: shape_chroma_last = 7'd51;
      4'b0110: shape_chroma_last = 7'd35;
      4'b0101: shape_chroma_last = 7'd43;
      4'b0100: shape_chroma_last = 7'd59;
      4'b0010: shape_chroma_last = 7'd51;
      4'b0001: shape_chroma_last = 7'd59;
      default: shape_chroma_last = 7'd75;
    endcase
    // Beats a block, (H+8) luma rows of beats plus the chroma beats
    case ({wcode == 2'd0, wcode == 2'd1, hcode == 2'd0, hcode == 2'd1})
      4'b1010: shape_beats = 9'd136;
      4'b1001: shape_beats = 9'd180;
      4'b1000: shape_beats = 9'd268;
      4'b0110: shape_beats = 9'd168;
      4'b0101: shape_beats = 9'd220;
      4'b0100: shape_beats = 9'd324;
      4'b0010: shape_beats = 9'd256;
      4'b0001: shape_beats = 9'd332;
      default: shape_beats = 9'd484;
    endcase
  end

  // Capture the stream every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      ready_previous_q <= 1'b0;
    end else begin
      valid_q <= sample_valid;
      ready_previous_q <= sample_ready_q;
    end
    data_q <= sample_data;
  end

  // A beat sits in the port register when the last edge was a transfer
  assign took = valid_q & ready_previous_q;

  // Count the beats still to come at the port
  assign owed_now = owed_q - {8'd0, took};

  // Offer an edge only while a beat is owed beyond the one that the next edge may take
  always_ff @(posedge clk) begin
    if (rst) begin
      owed_q <= 9'd0;
      sample_ready_q <= 1'b0;
    end else if (start) begin
      owed_q <= shape_beats;
      sample_ready_q <= 1'b1;
    end else begin
      owed_q <= owed_now;
      sample_ready_q <= owed_now > {8'd0, sample_ready_q};
    end
  end

  // Latch the bits of the block shape that differ between sizes. A bit that is the same
  // for every size, or that repeats another, is left out, since synthesis removes such
  // a register and the RTL comparison then finds its readers free.
  always_ff @(posedge clk) begin
    if (rst) begin
      words_per_row_q <= 3'd0;
      row_last_q <= 3'd0;
      chroma_last_q <= 4'd0;
    end else if (start) begin
      words_per_row_q <= shape_words_per_row;
      row_last_q <= 3'(shape_row_last >> 2);
      chroma_last_q <= 4'(shape_chroma_last >> 3);
    end
  end

  // Rebuild the last indices. The last beat 8, 10 or 16 has the bits of 2, 3 or 4 words a row.
  assign beat_last = {words_per_row_q[2:1], 1'b0, words_per_row_q[0], 1'b0};
  assign row_last = {row_last_q, 2'b11};
  assign chroma_last = {chroma_last_q, 3'b011};

  // Locate the beat in the port register
  assign row_end = beat_q == beat_last;
  assign block_end = chroma_q == chroma_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_phase_q <= 1'b0;
      beat_q <= 5'd0;
      row_q <= 5'd0;
      chroma_q <= 7'd0;
      row_base_q <= 8'd0;
    end else if (start) begin
      luma_phase_q <= 1'b1;
      beat_q <= 5'd0;
      row_q <= 5'd0;
      chroma_q <= 7'd0;
      row_base_q <= 8'd0;
    end else if (took && luma_phase_q) begin
      beat_q <= row_end ? 5'd0 : beat_q + 5'd1;
      if (row_end) begin
        row_q <= row_q + 5'd1;
        row_base_q <= row_base_q + {5'd0, words_per_row_q};
        luma_phase_q <= row_q != row_last;
      end
    end else if (took) begin
      chroma_q <= chroma_q + 7'd1;
    end
  end

  // Check the header against the beat position
  assign header_expected[HEADER_CHROMA] = ~luma_phase_q;
  assign header_expected[HEADER_FIRST] = luma_phase_q && beat_q == 5'd0 && row_q == 5'd0;
  assign header_expected[HEADER_LAST] = ~luma_phase_q && block_end;
  assign header_expected[HEADER_ROW_START] = luma_phase_q && beat_q == 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else if (start) begin
      error_q <= 1'b0;
    end else if (took && data_q[63:60] != header_expected) begin
      error_q <= 1'b1;
    end
  end

  // Split the beat into columns of the two luma rows
  always_comb begin
    for (int column = 0; column < 3; column++) begin
      top[column] = data_q[10 * column +: 10];
      bottom[column] = data_q[30 + 10 * column +: 10];
    end
  end

  // Keep the last two columns for the position that spans two beats
  always_ff @(posedge clk) begin
    if (took && luma_phase_q) begin
      previous_top_q[0] <= top[1];
      previous_top_q[1] <= top[2];
      previous_bottom_q[0] <= bottom[1];
      previous_bottom_q[1] <= bottom[2];
    end
  end

  // Downsample the spanning position, centred in the previous beat on even beats
  assign crossing_even = downsample(previous_top_q[0], previous_top_q[1], top[0], previous_bottom_q[0], previous_bottom_q[1], bottom[0]);
  assign crossing_odd = downsample(previous_top_q[1], top[0], top[1], previous_bottom_q[1], bottom[0], bottom[1]);
  assign inner_value = downsample(top[0], top[1], top[2], bottom[0], bottom[1], bottom[2]);

  // Register the downsampled values of one beat
  always_ff @(posedge clk) begin
    if (rst) begin
      down_valid_q <= 1'b0;
    end else begin
      down_valid_q <= took && luma_phase_q;
    end
    down_phase_q <= beat_q[1:0];
    down_complete_q <= beat_q[1:0] == 2'd0 && beat_q != 5'd0;
    down_flush_q <= row_end && beat_q[1:0] == 2'd2;
    down_addr_q <= row_base_q + {5'd0, beat_q[4:2]} - {7'd0, beat_q[1:0] == 2'd0};
    down_first_q <= beat_q[0] ? crossing_odd : crossing_even;
    down_second_q <= inner_value;
  end

  // Pack six values a word. Beats 4m and 4m+2 give two values and the others one.
  // Beat 0 has no spanning value, and for m > 0 the spanning value of beat 4m closes
  // word m-1 while its inner value opens word m.
  always_ff @(posedge clk) begin
    if (down_valid_q) begin
      case (down_phase_q)
        2'd0: word_q <= {40'd0, down_second_q};
        2'd1: word_q[19:10] <= down_first_q;
        2'd2: begin
          word_q[29:20] <= down_first_q;
          word_q[39:30] <= down_second_q;
        end
        default: word_q[49:40] <= down_first_q;
      endcase
    end
  end

  // Write a closed word, or the short last word of an 8-wide row
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_we <= 1'b0;
    end else begin
      luma_we <= down_valid_q && (down_complete_q || down_flush_q);
    end
    luma_addr <= down_addr_q;
    if (down_flush_q) begin
      luma_wdata <= {24'd0, down_second_q, down_first_q, word_q[19:0]};
    end else begin
      luma_wdata <= {4'd0, down_first_q, word_q};
    end
  end

  // Write each chroma beat as one word
  always_ff @(posedge clk) begin
    if (rst) begin
      chroma_we <= 1'b0;
      last_write_q <= 1'b0;
    end else begin
      chroma_we <= took && ~luma_phase_q;
      last_write_q <= took && ~luma_phase_q && block_end;
    end
    chroma_addr <= {1'b0, chroma_q};
    chroma_wdata <= {4'd0, data_q[59:0]};
  end

  // Finish after the last chroma word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      done <= last_write_q;
      stream_error <= last_write_q && error_q;
    end
  end

endmodule
