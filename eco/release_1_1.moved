# Nets that the detailed router moved in release 1.1's ECO although neither the patch nor
# eco/release_1_1.reroutes changed them
# One line each: NET -- reason. eco/compare_routes.py allows these besides the rerouted list, and
# fails on any other moved net. The router's first pass over the patch's nets and the 165 scan-enable
# nets left 3,658 spacing and short violations, and its repair passes (up to the sixth, which ended
# at none) moved these nets to clear them. The clock nets are the trunks with the tree's non-default
# rule; most of their change is a taper near a pin or a short stub.
_002190_ -- moved by the router's repair passes
_006341_ -- moved by the router's repair passes
_006745_ -- moved by the router's repair passes
_024946_ -- moved by the router's repair passes
_045418_ -- moved by the router's repair passes
_050722_ -- moved by the router's repair passes
clk_core_regs -- clock trunk, moved by the router's repair passes
clk_core_tree -- clock trunk, moved by the router's repair passes
clk_ring_tree -- clock trunk, moved by the router's repair passes
clk_s1 -- clock trunk, moved by the router's repair passes
clk_s2 -- clock trunk, moved by the router's repair passes
clk_s3 -- clock trunk, moved by the router's repair passes
clk_s4 -- clock trunk, moved by the router's repair passes
clknet_0_clk_core -- clock trunk, moved by the router's repair passes
clknet_0_clk_core_regs -- clock trunk, moved by the router's repair passes
clknet_0_clk_ring -- clock trunk, moved by the router's repair passes
clknet_0_clk_s1 -- clock trunk, moved by the router's repair passes
clknet_0_clk_s2 -- clock trunk, moved by the router's repair passes
clknet_0_clk_s3 -- clock trunk, moved by the router's repair passes
clknet_0_clk_s4 -- clock trunk, moved by the router's repair passes
delaynet_1_clk_core -- clock trunk, moved by the router's repair passes
delaynet_2_clk_core -- clock trunk, moved by the router's repair passes
delaynet_3_clk_core -- clock trunk, moved by the router's repair passes
net5632 -- moved by the router's repair passes
net5673 -- moved by the router's repair passes
net6955 -- moved by the router's repair passes
net6956 -- moved by the router's repair passes
net6957 -- moved by the router's repair passes
net6958 -- moved by the router's repair passes
net6978 -- moved by the router's repair passes
net6979 -- moved by the router's repair passes
net6980 -- moved by the router's repair passes
net6982 -- moved by the router's repair passes
net6984 -- moved by the router's repair passes
net6988 -- moved by the router's repair passes
net6989 -- moved by the router's repair passes
net7785 -- moved by the router's repair passes
net8078 -- moved by the router's repair passes
u_accum.gen_lane\[8\].u_lane.product_total_next\[5\] -- moved by the router's repair passes
u_chroma1.rdata\[11\] -- moved by the router's repair passes
u_chroma1.rdata\[2\] -- moved by the router's repair passes
u_luma0.wdata\[3\] -- moved by the router's repair passes
