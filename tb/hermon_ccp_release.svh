// Release under test, from the define that the RTL reads
`ifdef HERMON_CCP_RELEASE_1_0_1
  localparam string RELEASE = "1.0.1";
  localparam string EXPECT_FOLDER = "/release_1_0_1";
  localparam bit SATURATED_DEFAULT = 1'b0;
`else
  localparam string RELEASE = "1.1";
  localparam string EXPECT_FOLDER = "";
  localparam bit SATURATED_DEFAULT = 1'b1;
`endif
