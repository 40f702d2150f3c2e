// Descriptor link and queue

module ccp_desc_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,
  input  logic        accept_en,
  input  logic        pop,
  output logic        desc_ready_q,
  output logic        head_valid,
  output logic [31:0] head_data
);

  // Port registers
  logic        valid_q;
  logic [31:0] data_q;
  logic        ready_previous_q;
  logic        push;

  // Queue
  logic [31:0] entry_q [4];
  logic [1:0]  write_q;
  logic [1:0]  read_q;
  logic [2:0]  count_q;
  logic [2:0]  claimed;

  // Capture the link every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      ready_previous_q <= 1'b0;
    end else begin
      valid_q <= desc_valid;
      ready_previous_q <= desc_ready_q;
    end
    data_q <= desc_data;
  end

  // A word sits in the port register when the last edge was a transfer
  assign push = valid_q & ready_previous_q;

  // Store the word
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_q] <= data_q;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 2'd0;
      read_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (pop) begin
        read_q <= read_q + 2'd1;
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  // Offer a transfer only when a word in flight and this one both fit
  assign claimed = count_q + {2'd0, push} + {2'd0, desc_ready_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= accept_en && claimed <= 3'd3;
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_data = entry_q[read_q];

endmodule
