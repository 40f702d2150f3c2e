# Clock tree balance by sizing

# Every clk_core clock pin lies behind the same cells (flow/clock_groups.tcl). What differs is each
# cell's load and wire. The group level is each group's driver, beside the group's cell. Each round times the tree at the slow corner on the global routes and takes
# each leaf's mean arrival at its pins against the mean of all register pins. The groups' cells are
# sized first, by their groups' mean errors, then the mids by their leaves' mean errors, then the
# leaves by their own, each level over rounds of its own and measured again after each round: sized
# all at once, the three levels corrected the same error two and three times over and the leaves
# spread further each round (tree stage of run tree21b). A cell takes one step
# up the sizes for each step_delay of lateness, or down for earliness, within its level's sizes and
# one step in a round: a gate clone two steps down at once met 155 ps of slew at its mids (tree stage
# of run tree21c), and with two steps and 3 ps of tolerance the mids and leaves swung about their
# targets, 270 leaves each round (run full21a). The depth stays the same, and no cell is added.
set block [ord::get_db_block]
set step_delay 4.0
set slew_keep 40.0
set level_rounds {group 5 mid 5 leaf 4}
set level_tolerance {group 4.0 mid 5.0 leaf 5.0}
set level_steps {group 1 mid 1 leaf 1}
set ::balance_ladders [dict create \
  group {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
  gate {ICGx2 ICGx3 ICGx4 ICGx5} \
  mid {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} \
  leaf {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}]

# Step a cell's master along its level's sizes, keeping the threshold flavour
proc step_size {inst level steps} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
    error "clock_balance: cannot size $master"
  }
  if {$level eq "group" && [string match ICG* $size]} {
    set level gate
  }
  set ladder [dict get $::balance_ladders $level]
  set index [lsearch -exact $ladder $size]
  if {$index < 0} {
    error "clock_balance: $master of [$inst getName] is not among the $level sizes"
  }
  set next [expr {max(0, min([llength $ladder] - 1, $index + $steps))}]
  if {$next == $index} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]_$flavour]
  return 1
}

# Read the slowest edge that a cell drives, at the slow corner
# A leaf taken down to BUFx5 drove a register 30 um from its others at 79.8 ps of slew (tree stage
# of run full21b), and a routed one 74.6 ps: a cell whose edge is already slow is not taken down.
proc driven_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Count the steps for an error: one for each step_delay, at least one, limit at most
proc steps_for {error limit} {
  set steps [expr {max(1, min($limit, int(round(abs($error) / $::balance_step_delay))))}]
  return [expr {$error > 0 ? $steps : -$steps}]
}
set ::balance_step_delay $step_delay

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Measure each register leaf's mean late arrival at its pins, on the global routes
# The macros' leaves, early by design (flow/clock_groups.tcl), are left as built.
proc leaf_arrivals {} {
  set block [ord::get_db_block]
  estimate_parasitics -global_routing
  set leaves [dict create]
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clk_leaf_* [$inst getName]] || [string match clk_leaf_macro_* [$inst getName]]} {
      continue
    }
    set sum 0.0
    set pins 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "clock_balance: no clock arrival below [$inst getName]"
      }
      set sum [expr {$sum + $arrival}]
      incr pins
    }
    dict set leaves [$inst getName] [list [expr {$sum / $pins}] $pins]
    set total [expr {$total + $sum}]
    incr count $pins
  }
  return [list [expr {$total / $count}] $leaves]
}

# Average errors weighted by pins
proc weighted {list} {
  set sum 0.0
  set weight 0
  foreach item $list {
    set sum [expr {$sum + [lindex $item 0] * [lindex $item 1]}]
    incr weight [lindex $item 1]
  }
  return [expr {$sum / $weight}]
}

# Give each cell of a level the mean error of the leaves below it: a leaf, a mid or a group's cell
# Each level runs after the one above has done what its sizes allow, so what is left at a level is
# its own part, and a group whose cell is at the end of its sizes leaves its error to its mids.
proc level_errors {level leaves target} {
  set block [ord::get_db_block]
  set found [dict create]
  dict for {name entry} $leaves {
    lassign $entry mean pins
    set cell [$block findInst $name]
    if {$level ne "leaf"} {
      set cell [net_driver [[$cell findITerm A] getNet]]
    }
    if {$level eq "group"} {
      set cell [net_driver [[$cell findITerm A] getNet]]
    }
    dict lappend found [$cell getName] [list [expr {$mean - $target}] $pins]
  }
  return [dict map {name list} $found {weighted $list}]
}

foreach {level rounds} $level_rounds {
  set tolerance [dict get $level_tolerance $level]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [leaf_arrivals] target leaves
    set errors [dict values [dict map {name entry} $leaves {expr {[lindex $entry 0] - $target}}]]
    puts [format "clock_balance: %s round %d, register mean %.1f ps, leaf means %+.1f to %+.1f ps about it" \
      $level $round $target [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]

    # Step each cell whose own part of the error is over the tolerance, and route the nets that
    # legalization moves again
    global_route -start_incremental
    set stepped 0
    dict for {name error} [level_errors $level $leaves $target] {
      set cell [$block findInst $name]
      if {abs($error) <= $tolerance || ($error < 0 && [driven_slew $cell] > $slew_keep)} {
        continue
      }
      incr stepped [step_size $cell $level [steps_for $error [dict get $level_steps $level]]]
    }
    puts "clock_balance: $level round $round, $stepped cells sized"
    detailed_placement
    global_route -end_incremental
    if {$stepped == 0} {
      break
    }
  }
}
lassign [leaf_arrivals] target leaves
set errors [dict values [dict map {name entry} $leaves {expr {[lindex $entry 0] - $target}}]]
puts [format "clock_balance: register mean %.1f ps, leaf means %+.1f to %+.1f ps about it" $target \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
