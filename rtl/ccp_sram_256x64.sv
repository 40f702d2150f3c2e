// Luma and chroma bank wrapper

module ccp_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Hold the macro idle during scan shift
  logic macro_ce;
  logic macro_we;

  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram_256x64 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
