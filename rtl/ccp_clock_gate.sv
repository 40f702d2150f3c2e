// Stage clock gate

module ccp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic scan_en,
  output logic gated_clk
);

  // Keep edges during reset so synchronous resets act behind the gate
  logic gate_enable;

  assign gate_enable = enable | rst;

  // Kit integrated clock gate
  ICGx1_ASAP7_75t_R u_icg (
    .ENA(gate_enable),
    .SE(scan_en),
    .CLK(clk),
    .GCLK(gated_clk)
  );

endmodule
