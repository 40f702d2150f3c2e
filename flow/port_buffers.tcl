# Port buffers beside their pins

# Runs before the global placement, in place of the flow's own port buffering (DONT_BUFFER_PORTS in
# flow/config.mk). Every signal port gets a buffer of its own, placed at the nearest free sites to
# its pin and fixed, so that the long wire between pin and logic lies inside the block behind a
# driver that the repair can buffer. Left to the global placement, the flow's port buffers stood
# anywhere on the line from pin to logic, where the wire length is the same: the outputs' buffers
# 100.6 um from their pins on average in release 2.1 (run full21e). The scan ports, which the chains
# reach only after the global placement (flow/scan_stitch.tcl), get theirs here too.

# The flow sources this file inside a procedure; the procedures below read these as globals
global block dbu buffer_master search_radius rows taken
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set search_radius 10.0

# Find the clock ports, which the tree buffers instead
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Record the sites that fixed and placed cells take, row by row
# Before the global placement these are the taps, the end caps, the macros and the spares.
set rows [$block getRows]
set taken [dict create]
proc take {row_index first last} {
  dict lappend ::taken $row_index [list $first $last]
}
proc row_span {row inst} {
  set box [$inst getBBox]
  set row_box [$row getBBox]
  if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax] \
        || [$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
    return {}
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  return [list [expr {([$box xMin] - $origin) / $site_width}] \
            [expr {([$box xMax] - $origin + $site_width - 1) / $site_width - 1}]]
}
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_at [lindex [[lindex $rows $index] getOrigin] 1] $index
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $rows_at]] 0]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - (([$box yMin] - $row_base) % $row_height)}]} {$y < [$box yMax]} {incr y $row_height} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      set span [row_span [lindex $rows $index] $inst]
      if {$span ne {}} {
        take $index {*}$span
      }
    }
  }
}

# Find the free sites nearest a point, within the search radius
# Returns the row index and first site, or an empty list. In each row the search steps from the
# point to the left and to the right, jumping over each taken span.
proc overlapping {spans first last} {
  foreach span $spans {
    if {$first <= [lindex $span 1] && $last >= [lindex $span 0]} {
      return $span
    }
  }
  return {}
}
proc nearest_sites {x y sites} {
  set best {}
  set limit [expr {$::search_radius * $::dbu}]
  set best_distance $limit
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    set row [lindex $::rows $index]
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$dy >= $best_distance} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set count [$row getSiteCount]
    set spans [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
    set centre [expr {int(round(($x - $origin) / double($site_width) - $sites / 2.0))}]
    set centre [expr {max(0, min($count - $sites, $centre))}]
    foreach side {-1 1} {
      set first $centre
      while {$first >= 0 && $first + $sites <= $count} {
        set span [overlapping $spans $first [expr {$first + $sites - 1}]]
        if {$span eq {}} {
          set cell_x [expr {$origin + ($first + $sites / 2.0) * $site_width}]
          set distance [expr {abs($cell_x - $x) + $dy}]
          if {$distance < $best_distance} {
            set best [list $index $first]
            set best_distance $distance
          }
          break
        }
        set first [expr {$side > 0 ? [lindex $span 1] + 1 : [lindex $span 0] - $sites}]
      }
    }
  }
  return $best
}

# Insert and place one port's buffer
# An input's loads move to the buffer's output; an output's driver and any loads inside the block
# move to the buffer's input. The port keeps its net, which carries the port's name, and the net is
# kept from the repairs, whose hold cells stood between pin and buffer in release 2.1 (run full21e).
proc buffer_port {bterm} {
  set block $::block
  set name [$bterm getName]
  set plain [string map {[ _ ] {}} $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {[llength [$net getBTerms]] != 1} {
    error "port_buffers: net [$net getName] of $name connects [llength [$net getBTerms]] ports"
  }
  set direction [$bterm getIoType]
  set inner [odb::dbNet_create $block ${plain}_inner]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$direction eq "INPUT"} {
    set buffer [odb::dbInst_create $block $::buffer_master input_$plain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } elseif {$direction eq "OUTPUT"} {
    set buffer [odb::dbInst_create $block $::buffer_master output_$plain]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    error "port_buffers: $name is $direction"
  }

  # Place at the free sites nearest the pin, in the row's orientation, and fix
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set site_width [[$::buffer_master getSite] getWidth]
  set sites [expr {[$::buffer_master getWidth] / $site_width}]
  set spot [nearest_sites $x $y $sites]
  if {$spot eq {}} {
    error "port_buffers: no free sites within $::search_radius um of $name"
  }
  lassign $spot row_index first
  set row [lindex $::rows $row_index]
  set origin [$row getOrigin]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {[lindex $origin 0] + $first * $site_width}] [lindex $origin 1]
  $buffer setPlacementStatus FIRM
  $net setDoNotTouch 1
  take $row_index $first [expr {$first + $sites - 1}]
  set cell [$buffer getBBox]
  set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2.0 - $x) + abs(([$cell yMin] + [$cell yMax]) / 2.0 - $y)) / $::dbu}]
  return [list [$buffer getName] $distance]
}

# Buffer every signal port in order of names
# An input that no cell reads is left alone (26 descriptor bits), but for the scan inputs, which the
# chains take after the global placement.
set count 0
set unused {}
set farthest 0.0
set farthest_port ""
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  if {($net eq "NULL" || [llength [$net getITerms]] == 0) && ![string match {scan_in\[*} $name]} {
    lappend unused $name
    continue
  }
  lassign [buffer_port $bterm] buffer distance
  incr count
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_port [$bterm getName]
  }
}
puts [format "port_buffers: %d ports buffered and fixed beside their pins, farthest %.2f um (%s)" $count $farthest $farthest_port]
puts "port_buffers: [llength $unused] inputs read by no cell left unbuffered: [join $unused]"
