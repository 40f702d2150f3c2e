// Matrix bank wrapper

module ccp_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        re,
  input  logic [5:0]  raddr,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Hold the macro idle during scan shift
  logic macro_re;
  logic macro_we;

  assign macro_re = re & ~scan_en;
  assign macro_we = we & ~scan_en;

  // Both ports run on the core clock and write whole words
  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .ren_in(macro_re),
    .wen_in(macro_we),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wdata_in(wdata),
    .wmask_in({64{1'b1}}),
    .rdata_out(rdata)
  );

endmodule
