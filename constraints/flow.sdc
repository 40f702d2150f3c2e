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

# Leave scan_en's setup to sign-off
# scan_en is a constant in func mode and has 60% of a 10 ns period in shift mode, where sign-off times
# it. Timed here against the 1052 ps clk_core, its fan-out to every scan flip-flop would drive setup
# repair, and across to clk_ring it would meet the crossings' 1052 ps bound, neither of which exists.
set_false_path -setup -from [get_ports scan_en]

# Clock-path slew
# Sign-off holds every clock pin to 60 ps at the typical corner. On the clock pins near that bar the
# wire sets the slew, and the slow corner read 1.00 to 1.09 times the typical one (run full1, clock
# pins at 60 to 100 ps), so the limit stays 60 ps at every corner. scripts/check_clock_slew.sh reads
# it from here and measures every clock-network pin of the routed layout at each corner and mode.
set_max_transition 60 -clock_path [all_clocks]
