# Hermon-CCP limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 1.176

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Macro power estimates
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 1.5

# Metal stack
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Throughput and solver latency
[[goal]]
figure = "bench_block_cycles"
max = 800

[[goal]]
figure = "bench_solver_cycles"
max = 720

# Outline fixed at RTL freeze: 320.76 x 80.19 um die from a 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 25722
