# Floorplan and scan check

# Targets of the specification
set utilization_target 52.0
set utilization_tolerance 1.5
set outline_aspect 4.0
set macro_halo 2.0
set ram_channel 10.0
set regfile_channel 15.0
set regfile_east_margin 21.6
set template_offset 45.0
set min_layer M2
set max_layer M7
set strap_share_limit 25.0
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ring}
set chain_limit 500
set removed_layers {V7 M8 V8 M9 V9 Pad}
set tolerance 0.05
set port_cell_limit 10.0

set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

source [file join [file dirname [info script]] port_cells.tcl]

# Open the flow's databases
# CHECK_ROUTED, when set, names the routed database, whose port cells are checked too.
foreach name {CHECK_RESULTS CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: FAIL $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_RESULTS)/2_floorplan.odb $::env(CHECK_RESULTS)/3_place.odb $::env(CHECK_CONFIG)] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL $file is missing"
    exit 1
  }
}
proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
puts "check_floorplan: reading $::env(CHECK_RESULTS)/2_floorplan.odb and 3_place.odb"
set start [open_block $::env(CHECK_RESULTS)/2_floorplan.odb]
set block [open_block $::env(CHECK_RESULTS)/3_place.odb]
set tech [[$block getDataBase] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Measure the starting utilization: cells and macros over the core, before placement
set core_box [$start getCoreArea]
set used 0.0
foreach inst [$start getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    set used [expr {$used + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / ([um [$core_box dx]] * [um [$core_box dy]])}]
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "starting utilization %.1f%% (target %.0f%%)" $utilization $utilization_target]

# Check the outline: 4:1, long edges north and south
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($aspect - $outline_aspect) <= 0.02 * $outline_aspect}] \
  [format "outline %.3f x %.3f um, aspect %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
set core_west [um [$core xMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# Collect the macros
set rams {}
set regfiles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 {lappend rams [list $inst [um [[$inst getBBox] xMin]]]}
    fakeregfile_64x64 {lappend regfiles [list $inst [um [[$inst getBBox] xMin]]]}
  }
}
set rams [lmap entry [lsort -real -index 1 $rams] {lindex $entry 0}]
set regfiles [lmap entry [lsort -real -index 1 $regfiles] {lindex $entry 0}]
check [expr {[llength $rams] == 6 && [llength $regfiles] == 2}] "[llength $rams] fakeram_256x64 and [llength $regfiles] fakeregfile_64x64"

# Check each macro: fixed, inside the core, flush with the north edge, pins on the M4 tracks
set pin_pitch [[$tech findLayer M4] getPitch]
foreach inst [concat $rams $regfiles] {
  set box [$inst getBBox]
  set name [$inst getName]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  check [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    [format "%s inside the core at x %.3f .. %.3f" $name [um [$box xMin]] [um [$box xMax]]]
  check [expr {$core_north - [um [$box yMax]] < [um $pin_pitch]}] [format "%s flush with the north edge (%.3f um below)" $name [expr {$core_north - [um [$box yMax]]}]]
  check [expr {[$box yMin] % $pin_pitch == 0}] "$name pins on the M4 tracks"
}

# Check the template banks: facing pairs in the template region, halos touching between pairs
for {set index 0} {$index < [llength $rams]} {incr index} {
  set inst [lindex $rams $index]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] (plan $orient)"
  if {$index + 1 < [llength $rams]} {
    set gap [expr {[um [[[lindex $rams [expr {$index + 1}]] getBBox] xMin]] - [um [[$inst getBBox] xMax]]}]
    if {$index % 2 == 0} {
      check [expr {abs($gap - $ram_channel) <= $tolerance}] [format "pin channel %.3f um after [$inst getName] (plan %.0f)" $gap $ram_channel]
    } else {
      check [expr {$gap >= 2 * $macro_halo - $tolerance}] [format "%.3f um between the pairs after [$inst getName] (halos %.0f)" $gap [expr {2 * $macro_halo}]]
    }
  }
}
set row_west [expr {[um [[[lindex $rams 0] getBBox] xMin]] - $macro_halo}]
set row_east [expr {[um [[[lindex $rams end] getBBox] xMax]] + $macro_halo}]
check [expr {abs($row_west - $core_west - $template_offset) <= 1.0}] \
  [format "template region starts %.2f um from the west core edge (plan %.0f)" [expr {$row_west - $core_west}] $template_offset]

# Check the matrix banks: facing across 15 um at the east end
set west_regfile [[lindex $regfiles 0] getBBox]
set east_regfile [[lindex $regfiles 1] getBBox]
check [expr {[[lindex $regfiles 0] getOrient] eq "MY" && [[lindex $regfiles 1] getOrient] eq "R0"}] \
  "matrix banks face each other ([[lindex $regfiles 0] getOrient], [[lindex $regfiles 1] getOrient])"
set gap [expr {[um [$east_regfile xMin]] - [um [$west_regfile xMax]]}]
check [expr {abs($gap - $regfile_channel) <= $tolerance}] [format "matrix bank channel %.3f um (plan %.0f)" $gap $regfile_channel]
check [expr {abs($core_east - [um [$east_regfile xMax]] - $regfile_east_margin) <= $tolerance}] \
  [format "matrix banks %.3f um off the east core edge (plan %.1f)" [expr {$core_east - [um [$east_regfile xMax]]}] $regfile_east_margin]
check [expr {[um [$west_regfile xMin]] - $macro_halo >= $row_east}] "matrix banks east of the template row"

# Check the keep-outs: no row and no cell inside a macro or its halo
set halos {}
foreach inst [concat $rams $regfiles] {
  set box [$inst getBBox]
  set margin [expr {round($macro_halo * $dbu)}]
  lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [$inst getName]]
}
proc overlaps {box halos} {
  lassign $box x1 y1 x2 y2
  foreach halo $halos {
    lassign $halo hx1 hy1 hx2 hy2 name
    if {$x1 < $hx2 && $x2 > $hx1 && $y1 < $hy2 && $y2 > $hy1} {
      return $name
    }
  }
  return ""
}
set row_hits 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halos] ne ""} {
    incr row_hits
  }
}
check [expr {$row_hits == 0}] "no row inside a macro halo ($row_hits found)"
set cell_hits {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set macro [overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halos]
  if {$macro ne ""} {
    lappend cell_hits "[$inst getName] in the halo of $macro"
  }
}
check [expr {[llength $cell_hits] == 0}] "no cell inside a macro halo ([llength $cell_hits] found) [lrange $cell_hits 0 2]"

# Report the density of the pin channels, where capture registers and hold buffers go
foreach {west east} [list [lindex $rams 0] [lindex $rams 1] [lindex $rams 2] [lindex $rams 3] [lindex $rams 4] [lindex $rams 5] \
    [lindex $regfiles 0] [lindex $regfiles 1]] {
  set x1 [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}]
  set x2 [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}]
  set y1 [[$east getBBox] yMin]
  set y2 [[$east getBBox] yMax]
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
  }
  puts [format "check_floorplan: note channel between %s and %s holds %.1f of %.1f um2 (%.0f%%)" [$west getName] [$east getName] \
    $area [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}] [expr {100.0 * $area / ([um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]])}]]
}

# Check the pin sides and layers
set pin_faults {}
set supply_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
      [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne $max_layer || $edge ni {north south}} {
        lappend supply_faults "$name $layer $edge"
      }
    } elseif {[string match sample_* $name]} {
      if {$edge ne "north" || $layer ne "M5" || $x < $core_west || $x > $row_west} {
        lappend pin_faults [format "%s %s %s x %.2f" $name $layer $edge $x]
      }
    } elseif {[string match pred_* $name]} {
      if {$edge ne "south" || $layer ne "M5" || $x < $row_west || $x > $row_east} {
        lappend pin_faults [format "%s %s %s x %.2f" $name $layer $edge $x]
      }
    } elseif {$edge ne "west" || $layer ni {M4 M6}} {
      lappend pin_faults "$name $layer $edge"
    }
  }
}
check [expr {[llength $pin_faults] == 0}] "pins: sample_* north above the load region, pred_* south below the template region, others west ([llength $pin_faults] off) [lrange $pin_faults 0 3]"
check [expr {[llength $supply_faults] == 0 && [llength [[$block findNet VDD] getBTerms]] > 0 && [llength [[$block findNet VSS] getBTerms]] > 0}] \
  "supply pins on $max_layer at the north and south edges [lrange $supply_faults 0 3]"

# Check each port's first or last cell: a buffer of its own within the limit of its pin
# Signal ports on the placed database and, when given, the routed one; the clock ports' first tree
# cells on the routed one. An input that no cell reads has no cell to check and is counted apart.
proc check_port_cells {port_block stage kinds} {
  set faults {}
  set checked 0
  set unused 0
  set farthest 0.0
  set farthest_port -
  foreach row [port_cells $port_block] {
    lassign $row port direction kind cell master distance cells
    if {$kind ni $kinds} {
      continue
    }
    if {$cells == 0 && $direction eq "input"} {
      incr unused
      continue
    }
    incr checked
    if {$cells != 1 || ($kind eq "signal" && ![string match BUF* $master]) || $distance > $::port_cell_limit} {
      lappend faults "$port ($cells cells, $master $cell at $distance um)"
    }
    if {$distance ne "-" && $distance > $farthest} {
      set farthest $distance
      set farthest_port $port
    }
  }
  check [expr {[llength $faults] == 0 && $checked > 0}] [format "%s: %d %s ports, each on one buffer or tree cell within %.0f um of its pin, farthest %.2f um at %s, %d unread inputs apart (%d off) %s"     $stage $checked [join $kinds /] $::port_cell_limit $farthest $farthest_port $unused [llength $faults] [lrange $faults 0 3]]
}
check_port_cells $block "placed port cells" signal
if {[info exists ::env(CHECK_ROUTED)]} {
  if {![file exists $::env(CHECK_ROUTED)]} {
    check 0 "routed database $::env(CHECK_ROUTED) is missing"
  } else {
    check_port_cells [open_block $::env(CHECK_ROUTED)] "routed port cells" {signal clock}
  }
}

# Check the routing layers of the flow and the stack
set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
check [regexp -line "^export MIN_ROUTING_LAYER *= *$min_layer *\$" $settings] "flow MIN_ROUTING_LAYER = $min_layer"
check [regexp -line "^export MAX_ROUTING_LAYER *= *$max_layer *\$" $settings] "flow MAX_ROUTING_LAYER = $max_layer"
set top_routing ""
set stack_faults {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_routing [$layer getName]
  }
  if {[$layer getName] in $removed_layers} {
    lappend stack_faults [$layer getName]
  }
}
check [expr {$top_routing eq $max_layer && [llength $stack_faults] == 0}] "stack ends at $top_routing, layers above it: [llength $stack_faults] [join $stack_faults]"

# Measure the tracks that the straps take on M6 and M7
foreach {layer_name limit} [list M6 100.0 M7 $strap_share_limit] {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set reach [expr {[$layer getSpacing [expr {[$layer getWidth] + 1}] 0] + [$layer getWidth] / 2}]
  set zones {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          if {$vertical} {
            lappend zones [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
          } else {
            lappend zones [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
          }
        }
      }
    }
  }
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set taken 0
  foreach track $tracks {
    foreach zone $zones {
      if {$track > [lindex $zone 0] && $track < [lindex $zone 1]} {
        incr taken
        break
      }
    }
  }
  set share [expr {100.0 * $taken / [llength $tracks]}]
  check [expr {$share <= $limit}] [format "grid straps take %d of %d %s tracks (%.1f%%, limit %.0f%%)" $taken [llength $tracks] $layer_name $share $limit]
}

# Follow a net through buffers and inverters to its scan inputs and scan outputs
proc follow {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace a pin back through buffers, inverters and clock gates to its driver
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
      return $driver
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# Find whether a flip-flop's D cone starts at a register of the other clock
proc receives_crossing {inst clock domains} {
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
      if {[dict exists $domains $driver]} {
        if {[dict get $domains $driver] ne $clock} {
          return 1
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
  return 0
}

# Trace every chain from scan_in to scan_out
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst [source_of [$inst findITerm CLK]]
  } elseif {[string match DFF* $master] && ![regexp {^u_(core|ring)_rst_sync[./]} [$inst getName]]} {
    check 0 "[$inst getName] ($master) is a flip-flop outside the chains"
  }
}
set visited [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    check 0 "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set fault ""
  set last ""
  while {$fault eq ""} {
    set next [follow $net]
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs or ports after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set target [lindex $next 0]
    if {[string match *dbBTerm* $target]} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        set fault "ends at [$target getName]"
      }
      break
    }
    set inst [$target getInst]
    if {[dict exists $visited $inst]} {
      set fault "reaches [$inst getName] twice"
      break
    }
    dict set visited $inst $chain
    if {[dict get $scan_flops $inst] ne $clock} {
      set fault "[$inst getName] is on [dict get $scan_flops $inst], not $clock"
    }
    if {[source_of [$inst findITerm SE]] ne "scan_en"} {
      set fault "[$inst getName] SE is not scan_en"
    }
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$fault eq "" && $last ne "" && [receives_crossing $last $clock $scan_flops]} {
    set fault "ends on [$last getName], which takes a crossing from the other clock"
  }
  check [expr {$fault eq "" && $length > 0 && $length <= $chain_limit}] \
    "chain $chain on $clock: $length flip-flops (limit $chain_limit) $fault"
}
check [expr {[dict size $visited] == [dict size $scan_flops]}] "[dict size $visited] of [dict size $scan_flops] scan flip-flops on a chain"

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
