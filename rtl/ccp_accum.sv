// Hermon-CCP accumulator lanes

module ccp_accum #(
  parameter int LANES = 14
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pos_valid,
  input  logic        pos_first,
  input  logic        pos_last,
  input  logic [89:0] pos_vec,
  input  logic        writeout_go,
  output logic        sums_ready,
  output logic        mat_we,
  output logic [5:0]  mat_waddr,
  output logic [63:0] mat_wdata,
  output logic        mat_wlast,
  output logic        busy
);

  localparam int K = 42 / LANES;
  localparam logic [5:0] LAST_SUM = 6'd41;

  // Reject lane counts other than 14 and 21 at elaboration
  if (LANES != 14 && LANES != 21) begin : gen_unsupported_lanes
    ccp_accum_lanes_must_be_14_or_21 unsupported_lanes ();
  end

  // Broadcast stage
  logic [89:0] vec_q;
  logic        load_q;
  logic        clear_q;
  logic        last_q;

  // Phase pipeline
  logic [K-2:0] load_delay;
  logic [K-1:0] phase_select;
  logic         add_active;

  // Drain after the last position
  logic       drain_active;
  logic [1:0] drain_count;

  // Write-out
  logic        write_active;
  logic        write_next;
  logic [5:0]  write_count;
  logic [27:0] chain [LANES+1];

  // Register the regressor for every lane; the sums clear while the first position is in the multipliers
  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
      clear_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      load_q <= pos_valid;
      clear_q <= pos_valid && pos_first;
      last_q <= pos_valid && pos_last;
    end
    if (pos_valid) begin
      vec_q <= pos_vec;
    end
  end

  // Delay the load once per phase for all lanes. A copy in each lane would be merged by
  // synthesis, and the RTL comparison would then find the lanes' products free.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= '0;
      add_active <= 1'b0;
    end else begin
      load_delay <= phase_select[K-2:0];
      add_active <= |phase_select;
    end
  end

  assign phase_select = {load_delay, load_q};

  // Lanes, shifting their sums toward lane 0 during write-out
  assign chain[LANES] = 28'd0;

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    ccp_accum_lane #(
      .K(K),
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .vec(vec_q),
      .phase_select(phase_select),
      .add_active(add_active),
      .shift_active(write_active),
      .clear(clear_q),
      .shift_in(chain[l+1]),
      .shift_out(chain[l])
    );
  end

  // Raise sums_ready once the last product of the last position is added
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_count <= 2'd0;
      sums_ready <= 1'b0;
    end else begin
      if (last_q) begin
        drain_active <= 1'b1;
        drain_count <= 2'd0;
      end else if (drain_active) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'(K - 1)) begin
          drain_active <= 1'b0;
        end
      end
      if (drain_active && drain_count == 2'(K - 1)) begin
        sums_ready <= 1'b1;
      end else if (writeout_go) begin
        sums_ready <= 1'b0;
      end
    end
  end

  // Write one sum a cycle from the head of lane 0; writeout_go is taken only while sums_ready is high
  assign write_next = write_active ? (write_count != LAST_SUM) : (writeout_go && sums_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_count <= 6'd0;
      mat_we <= 1'b0;
      mat_wlast <= 1'b0;
    end else begin
      write_active <= write_next;
      write_count <= write_active ? write_count + 6'd1 : 6'd0;
      mat_we <= write_active;
      mat_wlast <= write_active && (write_count == LAST_SUM);
    end
    if (write_active) begin
      mat_waddr <= write_count;
      mat_wdata <= {36'd0, chain[0]};
    end
  end

  // Hold busy from the first position to the last write
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (pos_valid && pos_first) begin
      busy <= 1'b1;
    end else if (mat_wlast) begin
      busy <= 1'b0;
    end
  end

endmodule
