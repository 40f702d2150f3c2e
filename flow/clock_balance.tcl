# Clock group balance

# Each group that flow/clock_trunk.tcl started below a tap now has a tree of its own, and a group of
# many registers has more levels than a small one. Delay the early groups at their input, with buffers
# beside the group's first cell, until every group's mean register arrival at the slow corner lies
# within balance_tolerance of the latest group's. Four rounds at most, each measured again.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set balance_tolerance 6.0
set balance_stage 20.0
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Collect the clock pins below a net, through the tree's buffers
proc group_sinks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Measure each group's mean late arrival at its clock pins
proc group_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set means [dict create]
  foreach name $::clock_groups {
    set inst [$block findInst $name]
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set total 0.0
    set count 0
    foreach pin [group_sinks [[$inst findITerm $output] getNet]] {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "clock_balance: no clock arrival below $name, output net [[$inst findITerm $output] getNet]"
    }
    dict set means $name [expr {$total / $count}]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    set root [get_property [get_pins [$inst getName]/$input] arrival_max_rise]
    puts [format "clock_balance: %-22s %4d pins, root %6.1f ps, mean %6.1f ps" $name $count $root [expr {$total / $count}]]
  }
  return $means
}

set added 0
for {set round 1} {$round <= 4} {incr round} {
  set means [group_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "clock_balance: round %d, group means %.1f to %.1f ps" $round $earliest $latest]
  set inserted 0
  dict for {name mean} $means {
    set stages [expr {int(($latest - $mean - $balance_tolerance) / $balance_stage + 0.5)}]
    if {$stages <= 0} {
      continue
    }

    # Put a chain of buffers ahead of the group's first cell
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    set feed [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block $delay_master clk_delay_$added]
      $buffer setLocation [expr {$x - ($stage + 1) * [$delay_master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clk_delay_${added}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
      incr added
    }
    $iterm disconnect
    $iterm connect $feed
    incr inserted $stages
  }
  puts "clock_balance: round $round, $inserted buffers added"
  if {$inserted == 0} {
    break
  }
  detailed_placement
}
set means [group_arrivals]
puts [format "clock_balance: %d buffers in all, group means %.1f to %.1f ps" $added \
  [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
