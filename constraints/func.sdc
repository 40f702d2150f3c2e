# Hermon-CCP functional mode (ps, fF)

# Clocks
set core_period 1052
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan shift off
# scan_en is 0 in functional operation: scan flip-flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Bound the crossings between the clocks
# clk_core and clk_ring are asynchronous, so no phase relation exists to time against. Each crossing
# is a toggle into a two-flop synchronizer or a word held static for at least 8 ring cycles while the
# other side copies it, so each path is held to one core period from launch to capture.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core: the same bound, for the toggles and the shadow word that the core copies
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Core to ring: asynchronous clocks have no hold relation; the synchronizers and the guard time cover it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core: no hold relation either, for the same reason
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Bound the asynchronous resets
# rst_core_n and rst_ring_n have no clock and feed only the first stage of their two-flop
# synchronizers, which may take a change one cycle late; the wire is held to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# A synchronizer's first stage may take the reset one cycle late, so no hold check applies
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10%, since they have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]

# Sample stream, north edge
set sample_inputs [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$core_outside -max 470 $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max 470 [get_ports sample_ready]
set_output_delay {*}$core_outside -min 0 [get_ports sample_ready]

# Descriptors, west edge
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 640 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 640 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# Predictions, south edge
set_input_delay {*}$core_outside -max 530 [get_ports pred_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pred_ready]
set pred_outputs [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$core_outside -max 530 $pred_outputs
set_output_delay {*}$core_outside -min 0 $pred_outputs

# Configuration ring, west edge
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan chains, west edge: 15 on clk_core and the last on clk_ring, each at 40% of its period
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 15} {
    set outside $core_outside
    set budget [expr {0.4 * $core_period}]
  } else {
    set outside $ring_outside
    set budget [expr {0.4 * $ring_period}]
  }
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
