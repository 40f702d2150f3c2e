# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_limit 500
set chain_clocks {clk_core 15 clk_ring 1}

# Group the scan flip-flops by clock
set clock_of [dict create]
dict for {clock count} $chain_clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set clock_of $inst $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of $inst]} {
    error "scan_stitch: [$inst getName] is on neither clock"
  }
}

# Find the flip-flops that take a crossing: a register of the other clock starts their D cone
# These include the synchronizers' first stages, which must not end a chain.
set crossing_receivers [dict create]
dict for {inst clock} $clock_of {
  set pending [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0 && [dict size $seen] < 400} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[dict exists $clock_of $driver]} {
        if {[dict get $clock_of $driver] ne $clock} {
          dict set crossing_receivers $inst 1
        }
      } elseif {![regexp {^(DFF|SDF|ICG|DHL|DLL|fake)} [[$driver getMaster] getName]]} {
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
}

# Find the buffer on a port's net that flow/port_buffers.tcl placed at its pin
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set cells {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    error "scan_stitch: [$bterm getName] has no port buffer of its own"
  }
  return [lindex $cells 0]
}

# Connect an output port's buffer to a new driver and remove the tie cells left without a load
proc move_output_port {bterm net} {
  set input [[port_buffer $bterm] findITerm A]
  set old [$input getNet]
  $input connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $old
    set old NULL
    foreach inst $drivers {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName]) that drove [$bterm getName]"
      odb::dbInst_destroy $inst
      if {[llength $inputs] == 1} {
        set old [lindex $inputs 0]
      }
    }
  }
}

# The clock branch of a flip-flop: the clock gate that drives its clock pin, or the clock port
# Hold along a chain is met easily between flip-flops of one branch, whose clock arrivals the tree
# builder balances, and needs repair between branches, so each chain keeps to as few branches as
# it can.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "?"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      if {$bterm ne ""} {
        return [$bterm getName]
      }
      return "?"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return "?"
}

# Order a set of flip-flops as a loop that runs east along its lower half and back west along its
# upper half, so that it starts and ends on its west side
proc loop_order {members} {
  set by_height [lsort -real -index 2 $members]
  set half [expr {[llength $by_height] / 2}]
  set lower [lsort -real -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set upper [lsort -real -decreasing -index 1 [lrange $by_height $half end]]
  return [concat $lower $upper]
}

# Stitch each clock's flip-flops into chains of equal length
# The flip-flops of one clock are taken branch by branch, the branches from west to east by their
# mean position. Each branch is cut into slices from west to east of about one chain's length, and
# each slice is ordered as a loop. The whole order is then cut into chains of equal length, so that
# a chain crosses from one branch to another at most a few times, and the clock's chains together
# cross only where one branch ends and the next begins.
if {[info exists ::env(RESULTS_DIR)]} {
  set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
} else {
  set record [open scan_chains.txt w]
}
set chain 0
set branch_crossings 0
dict for {clock count} $chain_clocks {
  set branches [dict create]
  dict for {inst inst_clock} $clock_of {
    if {$inst_clock eq $clock} {
      set location [$inst getLocation]
      dict lappend branches [clock_branch $inst] \
        [list $inst [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    }
  }
  set total 0
  set branch_order {}
  dict for {branch members} $branches {
    if {$branch eq "?"} {
      error "scan_stitch: [llength $members] flip-flops on $clock whose clock branch is not found"
    }
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 1]}]
    }
    lappend branch_order [list $branch [expr {$sum / [llength $members]}]]
    incr total [llength $members]
  }
  set length [expr {int(ceil($total / double($count)))}]
  if {$length > $chain_limit} {
    error "scan_stitch: $clock has $total scan flip-flops, more than $count chains of $chain_limit"
  }
  set ordered {}
  foreach entry [lsort -real -index 1 $branch_order] {
    set branch [lindex $entry 0]
    set members [lsort -real -index 1 [dict get $branches $branch]]
    set slices [expr {max(1, int(round([llength $members] / double($length))))}]
    set size [expr {int(ceil([llength $members] / double($slices)))}]
    for {set slice 0} {$slice < $slices} {incr slice} {
      foreach member [loop_order [lrange $members [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]]] {
        lappend ordered [list [lindex $member 0] $branch]
      }
    }
    puts "scan_stitch: $clock branch $branch, [llength $members] flip-flops in $slices slices"
  }
  for {set piece 0} {$piece < $count} {incr piece} {
    set members [lrange $ordered [expr {$piece * $length}] [expr {($piece + 1) * $length - 1}]]
    if {[llength $members] == 0} {
      error "scan_stitch: chain $chain on $clock has no flip-flops"
    }
    set order {}
    set previous_branch ""
    set crossings 0
    foreach member $members {
      lappend order [lindex $member 0]
      if {$previous_branch ne "" && [lindex $member 1] ne $previous_branch} {
        incr crossings
      }
      set previous_branch [lindex $member 1]
    }
    incr branch_crossings $crossings

    # Keep the crossing receivers, synchronizer first stages among them, off the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $crossing_receivers [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
      error "scan_stitch: chain $chain holds only crossing receivers"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $moved]]
    }

    # Connect scan_in's buffer, each QN to the next SI, and the last QN to scan_out's buffer
    set previous [[[port_buffer [$block findBTerm "scan_in\[$chain\]"]] findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }
    move_output_port [$block findBTerm "scan_out\[$chain\]"] $previous

    puts "scan_stitch: chain $chain on $clock, [llength $order] flip-flops, $crossings branch crossings, [[lindex $order 0] getName] to [[lindex $order end] getName]"
    puts $record "chain $chain $clock [llength $order]"
    foreach inst $order {
      puts $record "  [$inst getName]"
    }
    incr chain
  }
}
close $record
puts "scan_stitch: $chain chains, $branch_crossings crossings between clock branches, [dict size $crossing_receivers] crossing receivers kept off the chain ends"
