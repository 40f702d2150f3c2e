// Reset synchronizer

module ccp_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic first_q;

  // Sample the reset pin; both assertion and release pass two flip-flops
  always_ff @(posedge clk) begin
    first_q <= ~rst_n;
  end

  // Give each reader a second stage of its own, all equal at every edge
  // Synthesis merges equal flip-flops, and equal bits of one register, into one. Each copy is
  // therefore a process of its own marked keep, so that it stays beside the logic that it feeds.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_second
    (* keep *)
    always_ff @(posedge clk) begin
      rst[copy] <= first_q;
    end
  end

endmodule
