# Hermon-CCP scan shift mode (ps, fF)

# Clocks: both shift at 100 MHz
set shift_period 10000
set bound 1052
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bound the crossings between the clocks
# clk_core and clk_ring stay asynchronous in shift, and each chain runs on one clock, so a crossing is
# still a toggle into a two-flop synchronizer or a word held static while the other side copies it.
# Each path keeps the functional bound of one core period. The bounds name the D pins of the other
# clock's registers, where every crossing ends, so that scan_en's launch from one clock into the other
# clock's scan enables, memory enables and read flags is timed at the shift period like any path.
set ring_data [get_pins -of_objects [all_registers -clock clk_ring] -filter "lib_pin_name == D"]
set read_flags [get_pins {luma_read_q*/D chroma_read_q*/D matrix_read_q*/D}]
set core_data [lmap pin [get_pins -of_objects [all_registers -clock clk_core] -filter "lib_pin_name == D"] {
  if {$pin in $read_flags} continue
  set pin
}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to $ring_data
# Ring to core: the same bound, for the toggles and the shadow word that the core copies
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_ring] -to $core_data
# Core to ring: asynchronous clocks have no hold relation; the synchronizers and the guard time cover it
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Ring to core: no hold relation either, for the same reason
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Bound the asynchronous resets
# rst_core_n and rst_ring_n have no clock and feed only the first stage of their two-flop
# synchronizers, which may take a change one cycle late; the wire is held to one core period.
set_max_delay $bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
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

# Give every port 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]
set budget [expr {0.4 * $shift_period}]

# Core ports: sample stream, descriptors and predictions
set core_inputs [get_ports {sample_valid sample_data[*] desc_valid desc_data[*] pred_ready}]
set core_outputs [get_ports {sample_ready desc_ready pred_valid pred_data[*]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Configuration ring
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]

# Scan enable, from each clock
# scan_en is left free, so that its switch between shift and capture is timed to every scan
# flip-flop, clock gate and memory enable that it reaches. It has every port's budget from both clocks.
set_input_delay {*}$core_outside -max $budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max $budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]

# Scan chains: 15 on clk_core and the last on clk_ring
for {set chain 0} {$chain < 16} {incr chain} {
  set outside $core_outside
  if {$chain == 15} {
    set outside $ring_outside
  }
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
