# Timing of a patched database at one corner in one mode

# ECO_TIMING_CORNER: SS, TT or FF; ECO_TIMING_MODE: func or shift; ECO_TIMING_SPEF: the patched
# database's wires, extracted with the kit's rules; ECO_TIMING_CELLS: the patch's cells
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner] || $mode ni {func shift}} {
  puts "eco timing: FAIL, unknown corner '$corner' or mode '$mode'"
  exit 1
}

# Load the corner's Liberty alone, the database and its wires
foreach library [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_route.odb
read_spef $::env(ECO_TIMING_SPEF)

# Read the mode's constraints and the sign-off derates
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/$mode.sdc
source $::env(PLATFORM_DIR)/derate.tcl
set_propagated_clock [all_clocks]

# Report the block's worst slack and the worst paths through each patch cell
# The timer's slacks are in the constraints' unit, ps
proc ps {value} {
  format %.1f $value
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco timing %s %s: setup WNS %s ps, TNS %s ps, hold WNS %s ps" $corner $mode \
  [ps $setup] [ps [sta::total_negative_slack -max]] [ps $hold]]
set failed 0
foreach cell $::env(ECO_TIMING_CELLS) {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -through [get_pins $cell/Y] -path_delay $kind] 0]
    if {$path eq ""} {
      puts "eco timing $corner $mode: $cell $kind: no constrained path"
      continue
    }
    set slack [get_property $path slack]
    puts [format "eco timing %s %s: %s %s slack %s ps from %s to %s" $corner $mode $cell \
      [expr {$kind eq "max" ? "setup" : "hold"}] [ps $slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
  }
}
if {$failed} {
  puts "eco timing $corner $mode: FAIL, a path through the patch misses"
  exit 1
}
puts "eco timing $corner $mode: PASS"
