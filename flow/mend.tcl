# Hold mend on the routed database

# Load the ECO's database
# 5_4_eco.odb is the ECO stage's result and is never written here, so the stage can run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/5_5_mend.txt w]
proc note {text} {
  puts "mend: $text"
  puts $::report $text
}

# Read the ECO's parasitics for each corner
# The ECO wrote them from this very database. Extracting here would drop the router's patches from
# the database that this stage writes: run full5's first try lost 6 M2 shapes from the GDS so.
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
if {![file readable $spef]} {
  error "mend: no readable $spef"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

proc timing_summary {label} {
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    note [format "%-8s %-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $label $corner $setup $hold]
  }
}
timing_summary before

# Mend the hold endpoints that the ECO's routing left under the margin
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]

# Write the database before the extraction
# extract_parasitics drops the router's patches, which then miss from the DEF and the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Time the mended wires
if {[llength $mend_pins] > 0} {
  if {![info exists ::env(ECO_RCX_RULES)] || ![file readable $::env(ECO_RCX_RULES)]} {
    error "mend: no readable ECO_RCX_RULES"
  }
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_mend.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_mend.spef
  }
  timing_summary mended
}
close $report
