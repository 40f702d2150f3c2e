# Final layout figures

# Load the routed database and its parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  puts "figures: FAIL, no parasitics in $spef"
  exit 1
}
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# Time the design before reading pin properties
# A property read before the timing graph is built crashes OpenSTA here.
report_worst_slack -max
report_worst_slack -min

set report [open $::env(REPORTS_DIR)/6_figures.txt w]
proc note {text} {
  puts "figures: $text"
  puts $::report $text
}
set failures 0

# Measure the core utilization
# Cells and macros over the core, taps and fill left out, as for the starting figure.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  incr cells
}
note [format "core utilization %.1f%% (%d cells and macros, %.0f of %.0f um2)" \
  [expr {100.0 * $used / $core_area}] $cells $used $core_area]

# Find every pin of the clock network
# The walk starts at the clock ports and passes through buffers, inverters and clock gates.
set clock_pins [dict create]
foreach clock {clk_core clk_ring} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set clock_pins $name $clock
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict set clock_pins "[$inst getName]/[[$output getMTerm] getName]" $clock
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# Measure insertion delay and skew at the clock sinks
# Latest arrival over the corners (the slow one) and earliest (the fast one), rising edge.
foreach clock {clk_core clk_ring} {
  set late {}
  set early {}
  dict for {name pin_clock} $clock_pins {
    if {$pin_clock ne $clock || ![regexp {/(CLK|clk|rclk|wclk)$} $name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input" || [string match "*ICG*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival_late [get_property $pin arrival_max_rise]
    set arrival_early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival_late] || ![string is double -strict $arrival_early]} {
      note "FAIL: no clock arrival at $name"
      incr failures
      continue
    }
    lappend late $arrival_late
    lappend early $arrival_early
  }
  if {[llength $late] == 0} {
    note "FAIL: no clock sinks found on $clock"
    incr failures
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  note [format "%s: %d sinks, slow latest %.1f to %.1f ps (mean %.1f, spread %.1f), fast earliest %.1f to %.1f ps (mean %.1f, spread %.1f)" \
    $clock [llength $late] [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[lindex $early end] - [lindex $early 0]}]]
}
foreach scene [sta::scenes] {
  sta::redirect_string_begin
  report_clock_skew -scenes $scene
  set text [sta::redirect_string_end]
  puts $report "report_clock_skew, $scene corner"
  puts $report $text
}

close $report
if {$failures > 0} {
  puts "figures: FAIL, $failures checks failed"
  exit 1
}
puts "figures: PASS"
