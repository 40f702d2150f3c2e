# Derive the proof copies of ccp_regress: the RTL as it stands, with the proof's helpers and properties
import sys
rtl, out = sys.argv[1], sys.argv[2]
text = open(rtl).read()
body, tail = text.rsplit("endmodule", 1)
props = """
`ifdef CHECK_M103
  // Reset in the first cycle, then any inputs
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) begin
`ifndef PROOF_SANITY
      assume (rst);
`endif
    end else begin
      // Mutant 103 drops !priming from chroma_issue, which only matters here
      assert (!(select && priming && chroma_slot == 2'd1 && chroma_word != chroma_words));
    end
  end
`endif

`ifdef CHECK_M18
  // One block from start, with no read in flight, from any other state
  logic [9:0] proof_step = 10'd0;
  logic proof_cleared;
  logic proof_last_seen;

  always_ff @(posedge clk) begin
    if (proof_step != 10'h3ff) begin
      proof_step <= proof_step + 10'd1;
    end
    proof_cleared <= rst || start;
    proof_last_seen <= (proof_step != 10'd0 && proof_last_seen) || (proof_step >= 10'd4 && pos_last);
  end

  always_comb begin
    assume (!rst);
    if (proof_step == 10'd0) begin
`ifdef PROOF_SANITY
      assume (start);
`else
      assume (start && !luma_re && !flight_valid);
`endif
    end else begin
      assume (!start);

      // Mutant 18 holds ahead_full[0] at 1 except after a clear; fetch_issue only differs here
      assert (!(fetch_active && fetch_stream == STREAM_CENTER && !pending[0] && !ahead_full[0] && !consume_soon[0] && !proof_cleared));

      // The block ends with no read to come, so the next one starts as this one did; a
      // position of an earlier block may still leave the pipeline in the first cycles
      if (proof_step >= 10'd4 && pos_last) begin
        assert (!fetch_active && !luma_re && !flight_valid && !land_valid);
      end
      if (proof_step == `PROOF_DEPTH - 1) begin
        assert (proof_last_seen);
      end

`ifdef PROOF_OPEN
      // Whether the real design's early fetch of a center word is ever open
      assert (!(fetch_active && fetch_stream == STREAM_CENTER && !pending[0] && !ahead_full[0] && !proof_cleared));
`endif
    end
  end
`endif

"""
open(out, "w").write(body + props + "endmodule" + tail)
