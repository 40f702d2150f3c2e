# Hermon-CCP constraints for the implementation flow (ps, fF)

# Read the functional mode
# The flow reads a copy of this file from its results folder, so it names the folder of the originals.
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  source $::env(CONSTRAINTS_DIR)/func.sdc
} else {
  source constraints/func.sdc
}

# Free scan_en
# Sign-off fixes scan_en by case analysis in each mode. The flow leaves it free, so that it times and
# repairs the shift paths too (scan_in into each chain, and flip-flop to flip-flop along the chains).
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max [expr {0.4 * $core_period}] [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
