# Failing setup paths at the slow corner

# TRIAL_ODB: the database; TRIAL_SPEF: its extracted wires, or empty for placement estimates;
# TRIAL_CLOCKS: "propagated" once a tree is built, else ideal; TRIAL_JSON: the report of every
# failing endpoint's worst path
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(TRIAL_ODB)
set extracted [expr {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""}]
set propagated [expr {$extracted || ([info exists ::env(TRIAL_CLOCKS)] && $::env(TRIAL_CLOCKS) eq "propagated")}]
if {$propagated} {
  set ::clock_tree_built 1
}

# Read the wires, the functional constraints with their derates, and the wires again
# A load changed after the timer has updated is not timed until the parasitics are read again.
if {$extracted} {
  read_spef $::env(TRIAL_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
source $::env(CONSTRAINTS_DIR)/func.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}
if {$extracted} {
  read_spef $::env(TRIAL_SPEF)
} else {
  estimate_parasitics -placement
}

# Report the summary and every failing endpoint's worst path
# The timer's slacks are in the constraints' unit, ps.
set setup [sta::worst_slack -max]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
puts [format "trial timing: %s, setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  "[expr {$extracted ? "extracted wires" : "placement estimates"}], [expr {$propagated ? "propagated" : "ideal"}] clocks" \
  $setup [sta::total_negative_slack -max] $failing]
sta::redirect_file_begin $::env(TRIAL_JSON)
report_checks -format json -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -fields {slew cap}
sta::redirect_file_end
puts "trial timing: paths written to $::env(TRIAL_JSON)"

# Report the worst path of each watched group, failing or not
# The handshake flags and pred_ready sit under the port budgets, and the solver's hand-over is
# release 1.1's worst path (from result_q; from release 2.0, from the conversion stage rounded_q).
set watched [dict create \
  flags_out [list -to [get_ports {desc_ready sample_ready pred_valid}]] \
  pred_ready_in [list -from [get_ports pred_ready]] \
  solver_handover [list -from [get_cells -quiet {u_solver.result_q* u_solver.rounded_q*}] -to [get_cells -quiet {u_solver.coef_cb* u_solver.coef_cr*}]]]
foreach port {desc_ready sample_ready pred_valid} {
  dict set watched flag_$port [list -to [get_ports $port]]
}
sta::redirect_file_begin [file rootname $::env(TRIAL_JSON)]_watched.json
puts "\{"
set first 1
dict for {group arguments} $watched {
  puts "[expr {$first ? {} : {,}}]\"$group\":"
  set first 0
  report_checks -format json -path_delay max -group_path_count 1 {*}$arguments -fields {slew cap}
}
puts "\}"
sta::redirect_file_end
puts "trial timing: watched paths written to [file rootname $::env(TRIAL_JSON)]_watched.json"
