// Integrated clock gate by its function, as the testbench models it
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
