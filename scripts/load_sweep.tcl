# Output arrival against the load on one port

# SWEEP_ODB, SWEEP_SPEF: routed database and its SS parasitics; SWEEP_PORT: the output;
# SWEEP_LOADS: loads in fF. The parasitics are read again after each load, since a load set after
# read_spef is not timed until the parasitics are read once more.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SWEEP_ODB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
set port [get_ports $::env(SWEEP_PORT)]

# Time the port at each load three ways: parasitics read once before the first load, read again
# before each load, and read again after each load
set rows {}
read_spef $::env(SWEEP_SPEF)
foreach load $::env(SWEEP_LOADS) {
  foreach order {once before after} {
    if {$order eq "once"} {
      set_load $load $port
    } elseif {$order eq "before"} {
      read_spef $::env(SWEEP_SPEF)
      set_load $load $port
    } else {
      set_load $load $port
      read_spef $::env(SWEEP_SPEF)
    }
    set path [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$path eq ""} {
      puts "load sweep: FAIL, no path to $::env(SWEEP_PORT)"
      exit 1
    }
    lappend rows [list $load $order [expr {[$path data_arrival_time] * 1e12}] [expr {[$path slack] * 1e12}]]
  }
}

# Print the table in ps
puts "load sweep: $::env(SWEEP_PORT) at SS, arrival and setup slack in ps for each way"
puts [format "load sweep: %8s  %-18s  %-18s  %-18s" "load fF" "read once" "read before load" "read after load"]
foreach {once before after} $rows {
  puts [format "load sweep: %8s  %7.1f %9.1f  %7.1f %9.1f  %7.1f %9.1f" [lindex $once 0] \
    [lindex $once 2] [lindex $once 3] [lindex $before 2] [lindex $before 3] [lindex $after 2] [lindex $after 3]]
}
