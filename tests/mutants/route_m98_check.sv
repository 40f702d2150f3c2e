// Proof harness for mutant 98: the chroma route registers of the top, as written and with the reset of
// stage 0 lost, in front of the accumulate stage's clock gate and regressor builder

module route_m98_check (
  input logic        clk,
  input logic        reset_next,
  input logic        enable_next,
  input logic [1:0]  owner_next,
  input logic        start_next,
  input logic [1:0]  wcode_next,
  input logic [1:0]  hcode_next,
  input logic        above_next,
  input logic        left_next,
  input logic [63:0] luma_next,
  input logic [63:0] chroma_capture_next [2]
);

  // Registered sources, as in the top
  logic        core_reset;
  logic        enable_s2;
  logic [1:0]  chroma_own_s2;
  logic        s2_start;
  logic [1:0]  s2_wcode;
  logic [1:0]  s2_hcode;
  logic        s2_above;
  logic        s2_left;
  logic [63:0] luma_rdata;
  logic [63:0] chroma_capture_q [2];

  always_ff @(posedge clk) begin
    core_reset <= reset_next;
    enable_s2 <= enable_next;
    chroma_own_s2 <= owner_next;
    s2_start <= start_next;
    s2_wcode <= wcode_next;
    s2_hcode <= hcode_next;
    s2_above <= above_next;
    s2_left <= left_next;
    luma_rdata <= luma_next;
    chroma_capture_q[0] <= chroma_capture_next[0];
    chroma_capture_q[1] <= chroma_capture_next[1];
  end

  // Route registers as in hermon_ccp, and the mutant's
  logic [1:0] chroma_route_s2_q [2];
  logic [1:0] mutant_route_q [2];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      chroma_route_s2_q[0] <= 2'd0;
      chroma_route_s2_q[1] <= 2'd0;
      mutant_route_q[1] <= 2'd0;
    end else begin
      chroma_route_s2_q[0] <= chroma_own_s2;
      chroma_route_s2_q[1] <= chroma_route_s2_q[0];
      mutant_route_q[1] <= mutant_route_q[0];
    end
`ifdef PROOF_SANITY
    // A wrong route in every cycle must fail the proof
    mutant_route_q[0] <= ~chroma_own_s2;
`else
    mutant_route_q[0] <= chroma_own_s2;
`endif
  end

  logic [63:0] chroma_rdata;

  always_comb begin
    chroma_rdata = 64'd0;
    for (int bank = 0; bank < 2; bank++) begin
      chroma_rdata = chroma_rdata | ({64{chroma_route_s2_q[1][bank]}} & chroma_capture_q[bank]);
    end
  end

  // Stage clock gate and regressor builder
  logic clk_s2;
  logic proof_rdata_differs;

  // Both copies start from one state, so the check begins at the first reset edge
  logic proof_reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      proof_reset_seen <= 1'b1;
    end
  end

  assign proof_rdata_differs = proof_reset_seen && chroma_route_s2_q[1] != mutant_route_q[1];

  ccp_clock_gate u_cg_s2 (
    .clk(clk),
    .enable(enable_s2),
    .rst(core_reset),
    .scan_en(1'b0),
    .gated_clk(clk_s2)
  );

  ccp_regress u_regress (
    .clk(clk_s2),
    .rst(core_reset),
    .start(s2_start),
    .wcode(s2_wcode),
    .hcode(s2_hcode),
    .above_avail(s2_above),
    .left_avail(s2_left),
    .luma_rdata(luma_rdata),
    .chroma_rdata(chroma_rdata),
    .proof_rdata_differs(proof_rdata_differs),
    .luma_re(),
    .luma_raddr(),
    .chroma_re(),
    .chroma_raddr(),
    .pos_valid(),
    .pos_first(),
    .pos_last(),
    .pos_vec(),
    .reads_done()
  );

endmodule
