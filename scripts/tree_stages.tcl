# Clock tree stages of clk_core at one corner

# TREE_CORNER: SS, TT or FF; TREE_ODB: the database; TREE_SPEF: its extracted wires, "global" for the
# tree stage's own estimate on global routes (flow/post_cts.tcl), or empty for the estimate on
# placement with clock wires on M5 (release 2.0's tree stage); TREE_OUT: the folder for
# tree_stages_CORNER.tsv (every clock sink), tree_cells_CORNER.tsv (the clock network's cells),
# tree_stages_CORNER.txt (the stages) and tree_judged_CORNER.txt (the tree's figures).
set corner $::env(TREE_CORNER)
set out $::env(TREE_OUT)
proc fail {text} {
  puts "tree_stages $::corner: FAIL, $text"
  exit 1
}

# Load the corner's Liberty alone
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
  fail "unknown corner '$corner', expected one of [dict keys $lists]"
}
foreach library [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(TREE_ODB)
set spef [expr {[info exists ::env(TREE_SPEF)] ? $::env(TREE_SPEF) : ""}]

# Read the constraints with the tree built, and the wires
set ::clock_tree_built 1
if {$spef eq "" || $spef eq "global"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$spef eq ""} {
  set_wire_rc -clock -layer M5
}
source $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
if {$spef eq "global"} {
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
} elseif {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Time the design before reading pin properties
report_worst_slack -max

set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
if {$root eq "NULL"} {
  fail "no net on clk_core"
}

# Tell a clock cell's stage by its name and master
proc stage_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_port_* $name] || [string match clk_root_pad_* $name]} {
    return pin
  }
  if {[string match clk_trunk_* $name]} {
    return trunk
  }
  if {[string match clk_delay_* $name]} {
    return balance
  }
  if {[string match clk_free_* $name] || [string match clkbuf_macro_* $name] || [string match ICG* $master]} {
    return group
  }
  return tree
}

# Read a pin's late rising arrival
set ::arrivals [dict create]
proc arrival {inst pin} {
  set key "[$inst getName]/$pin"
  if {![dict exists $::arrivals $key]} {
    set value [get_property [get_pins $key] arrival_max_rise]
    if {![string is double -strict $value]} {
      fail "no arrival at $key"
    }
    dict set ::arrivals $key $value
  }
  return [dict get $::arrivals $key]
}

# Find the clock cell that drives a net, or nothing at the port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Collect the sinks: register and macro clock pins, and the clock gates' clock inputs
set sinks {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]

  # Pass over the tree builder's dummy loads, whose outputs are open
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      if {$pin eq "CLK"} {
        lappend sinks [list gate $inst $pin]
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend sinks [list macro $inst $pin]
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      lappend sinks [list register $inst $pin]
    }
  }
}

# List the clock network's cells with their stages, clk_ring's tree as ring
set cell_list [open $out/tree_cells_$corner.tsv w]
set network_inputs {}
puts $cell_list "# cell\tmaster\tstage"
foreach {clock net} [list clk_core $root clk_ring [[$block findBTerm clk_ring] getNet]] {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver ne ""} {
      set stage [expr {$clock eq "clk_ring" ? "ring" : [stage_of $driver]}]
      puts $cell_list "[$driver getName]\t[[$driver getMaster] getName]\t$stage"
      if {$clock eq "clk_core"} {
        lappend network_inputs [list $driver [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          puts $cell_list "[$inst getName]\t$master\t[expr {$clock eq "clk_ring" ? "ring" : "tree"}]"
        }
        lappend pending $output
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
}
close $cell_list

# Break each sink's path into stages
# Stages: pin (port to the trunk's first input, through the port's buffer and the root's pad), trunk (through the trunk's buffers to the tap net),
# tap (the tap net's wire), balance (delay chains ahead of the group's cell), group (the group's cell),
# tree (the group tree's levels, to the last driver's output) and last (the last net).
set columns {pin trunk tap balance group tree last}
set table [open $out/tree_stages_$corner.tsv w]
puts $table "# sink\tkind\tgroup\tarrival\t[join $columns \t]\tlevels"
set rows {}
foreach sink $sinks {
  lassign $sink kind inst pin
  set total [arrival $inst $pin]

  # Walk back to the port, recording each cell with its input and output arrival
  set cells {}
  set net [[$inst findITerm $pin] getNet]
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    set cells [linsert $cells 0 [list $driver [stage_of $driver] [arrival $driver $input] [arrival $driver $output]]]
    set net [[$driver findITerm $input] getNet]
  }

  # Sum each stage: a cell's delay and the wire into the next cell go to the cell's stage
  set times [dict create]
  foreach column $columns {
    dict set times $column 0.0
  }
  set group_name "-"
  set levels 0
  set previous 0.0
  set previous_stage pin
  foreach cell $cells {
    lassign $cell driver stage input_arrival output_arrival
    if {$stage eq "group"} {
      set group_name [$driver getName]
    }
    if {$stage eq "tree"} {
      incr levels
    }
    set wire_stage [expr {$previous_stage eq "trunk" && $stage ne "trunk" ? "tap" : $previous_stage}]
    dict set times $wire_stage [expr {[dict get $times $wire_stage] + $input_arrival - $previous}]
    dict set times $stage [expr {[dict get $times $stage] + $output_arrival - $input_arrival}]
    set previous $output_arrival
    set previous_stage $stage
  }
  dict set times last [expr {$total - $previous}]
  if {$kind eq "gate"} {
    set group_name [$inst getName]
  }
  set values [lmap column $columns {dict get $times $column}]
  puts $table "[$inst getName]/$pin\t$kind\t$group_name\t[format %.1f $total]\t[join [lmap value $values {format %.1f $value}] \t]\t$levels"
  lappend rows [list $kind [$inst getName]/$pin $group_name $total $values $levels]
}
close $table

# Summarize: earliest, mean and latest register, each macro and each gate clone
set summary [open $out/tree_stages_$corner.txt w]
proc line {text} {
  puts $::summary $text
  puts "tree_stages $::corner: $text"
}
line [format "%-44s %7s  %s" "clock sink" "arrival" [join [lmap column $columns {format %7s $column}] ""]]
set registers [lsort -real -index 3 [lmap row $rows {expr {[lindex $row 0] eq "register" ? $row : [continue]}}]]
if {[llength $registers] == 0} {
  fail "no register on clk_core"
}
proc show {label row} {
  lassign $row kind name group total values levels
  line [format "%-44s %7.1f  %s  levels %d" $label $total [join [lmap value $values {format %7.1f $value}] ""] $levels]
}
show "earliest register [lindex $registers 0 1]" [lindex $registers 0]
set count [llength $registers]
set means {}
foreach index [lsearch -all $columns *] {
  lappend means [expr {[tcl::mathop::+ {*}[lmap row $registers {lindex $row 4 $index}]] / $count}]
}
set mean_total [expr {[tcl::mathop::+ {*}[lmap row $registers {lindex $row 3}]] / $count}]
set mean_levels [expr {[tcl::mathop::+ {*}[lmap row $registers {lindex $row 5}]] / double($count)}]
line [format "%-44s %7.1f  %s  levels %.2f" "mean of $count registers" $mean_total [join [lmap value $means {format %7.1f $value}] ""] $mean_levels]
show "latest register [lindex $registers end 1]" [lindex $registers end]
foreach row $rows {
  if {[lindex $row 0] eq "macro"} {
    show "macro [lindex $row 1]" $row
  }
}
foreach row [lsort -index 1 $rows] {
  if {[lindex $row 0] eq "gate"} {
    show "gate [lindex $row 1]" $row
  }
}

# Give each group's register arrivals
line ""
line [format "%-28s %5s %7s %7s %7s %7s" group pins earliest mean latest levels]
set groups [dict create]
foreach row $registers {
  dict lappend groups [lindex $row 2] $row
}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set totals [lmap row $members {lindex $row 3}]
  line [format "%-28s %5d %7.1f %7.1f %7.1f %7.2f" $group [llength $members] [tcl::mathfunc::min {*}$totals] \
    [expr {[tcl::mathop::+ {*}$totals] / [llength $totals]}] [tcl::mathfunc::max {*}$totals] \
    [expr {[tcl::mathop::+ {*}[lmap row $members {lindex $row 5}]] / double([llength $members])}]]
}
close $summary
puts "tree_stages $corner: [llength $rows] sinks written to $out/tree_stages_$corner.tsv"

# Judge the tree at this corner
# Port registers by sign-off's own measure: the latency midway between early and late, against the
# mean of every clk_core register. A port register takes an input port or drives an output port; scan
# ports count, scan_en and the reset pins do not.
set judged [open $out/tree_judged_$corner.txt w]
proc judge {text} {
  puts $::judged $text
  puts "tree_stages $::corner: $text"
}
lassign [::clock_arrival::measure clk_core] name latencies means
if {[dict size $means] != 1} {
  fail "sign-off's measure gave [dict size $means] corners"
}
set mean [expr {[lindex $means 1] * 1e12}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_ring scan_en rst_core_n rst_ring_n}} {
    lappend inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
set worst_offset 0.0
set worst_register ""
set counted 0
dict for {pin corners} $latencies {
  set instance [get_full_name [$pin instance]]
  if {![dict exists $port_registers $instance]} {
    continue
  }
  incr counted
  set offset [expr {[lindex $corners 1] * 1e12 - $mean}]
  if {abs($offset) > abs($worst_offset)} {
    set worst_offset $offset
    set worst_register $instance
  }
}
if {$counted == 0} {
  fail "no port register on clk_core"
}
judge [format "clk_core latency mean %.1f ps (sign-off's measure); %d port registers, farthest %+.1f ps (%s)" \
  $mean $counted $worst_offset $worst_register]

# Find the slowest edge at clk_core's clock pins and at its tree cells' inputs
# Every pin's slowest edge goes to tree_slews_<corner>.tsv, slowest first.
set worst_slew 0.0
set worst_pin ""
set pin_slews {}
foreach sink [concat [lmap sink $sinks {lrange $sink 1 2}] $network_inputs] {
  lassign $sink inst pin
  set pin_worst ""
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property [get_pins [$inst getName]/$pin] $property]
    if {![string is double -strict $slew]} {
      fail "no $property at [$inst getName]/$pin"
    }
    if {$pin_worst eq "" || $slew > $pin_worst} {
      set pin_worst $slew
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [$inst getName]/$pin
    }
  }
  lappend pin_slews [list $pin_worst [$inst getName]/$pin [[$inst getMaster] getName]]
}
set channel [open $out/tree_slews_$corner.tsv w]
puts $channel "# pin\tmaster\tslew ps (slower edge)"
foreach entry [lsort -real -decreasing -index 0 $pin_slews] {
  puts $channel [format "%s\t%s\t%.1f" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
}
close $channel
judge [format "clock-network slew at most %.1f ps (%s)" $worst_slew $worst_pin]

# Count setup and hold misses, and the macros' and gates' own checks
proc worst_of {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach {label delay} {setup max hold min} {
  set misses [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  set near [llength [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10]]
  judge [format "%s: worst %.1f ps, total %.1f ps, %d endpoints under 0 and %d under 10 ps" $label \
    [sta::worst_slack -$delay] [sta::total_negative_slack -$delay] $misses $near]
}
set macro_inputs {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      lappend macro_inputs $name
    } elseif {[$iterm isOutputSignal]} {
      lappend macro_outputs $name
    }
  }
}
judge "into the macros: setup [worst_of [list -path_delay max -to [get_pins $macro_inputs]]], hold [worst_of [list -path_delay min -to [get_pins $macro_inputs]]]"
judge "out of the macros: setup [worst_of [list -path_delay max -from [get_pins $macro_outputs]]], hold [worst_of [list -path_delay min -from [get_pins $macro_outputs]]]"
judge "clock gates' enables: setup [worst_of [list -path_delay max -to [get_pins -hierarchical */ENA]]]"
close $judged
