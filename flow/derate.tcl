# Flow derates

# OpenSTA's write_sdc drops set_timing_derate, so the SDC that the flow writes after synthesis has
# none. ORFS sources this file after each stage reads that SDC; it holds the derates of the
# functional constraints.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, since they have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
