# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
proc note {channel text} {
  puts $text
  puts $channel $text
}

# Count cells and areas
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set taps 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
      incr flops
    }
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / ($dbu * $dbu)}]
note $report [format "cells %d (flip-flops %d), taps and end caps %d, macros %.0f um2" $cells $flops $taps $macro_area]
note $report [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
note $report [format "cell area %.0f um2, utilization %.1f%% (cells and macros), %.1f%% with taps" $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Report setup and hold after placement, slow corner for setup
estimate_parasitics -placement
note $report [format "placement parasitics: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
note $report "worst setup paths at the slow corner:"
set worst {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1] {
  lappend worst [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $worst] 0 4] {
  note $report [format "  %8.1f ps  %s -> %s" {*}$path]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} > $::env(REPORTS_DIR)/3_place_worst_path.txt

# Route globally to measure congestion
source $::env(FASTROUTE_TCL)
# The overflow table goes to the log, 3_place_report.log
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
estimate_parasitics -global_routing
note $report [format "global route parasitics: setup WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

# Write the DEF for the layout picture
write_def $::env(RESULTS_DIR)/3_place.def
