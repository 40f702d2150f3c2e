# Functional ECO on a routed database

# Inputs
# ECO_BASE_ODB and ECO_BASE_SDC: the base's routed database and its constraints, read and never written
# ECO_PATCH: the patch (eco/release_1_1.eco); ECO_REROUTES: nets to route again besides
foreach name {ECO_BASE_ODB ECO_BASE_SDC ECO_PATCH ECO_REROUTES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "eco: no readable $name"
  }
}
set start_time [clock seconds]

# Load the base as the flow's stages load a database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/5_6_eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Read the patch
# Each line is a Tcl list; the text after "--" is its comment.
set lines {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  set line [string trim [lindex [split [string map [list " -- " "\x01"] " $line "] "\x01"] 0]]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend lines $line
}
close $file

# Record each instance's master, place and status, each net's pins and each wire
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}
note "base: [dict size $before_insts] instances, [dict size $before_nets] signal nets ([elapsed])"

# Start the incremental global route on the base's wires
global_route -start_incremental
note "global route started ([elapsed])"

# Resolve every reference before any edit
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base"
  }
  return $inst
}
set references [dict create]
foreach line $lines {
  if {[lindex $line 0] eq "connect" && [lindex $line 3] eq "pin"} {
    lassign $line - - - - cell pin
    set iterm [[find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: $cell/$pin has no net in the base"
    }
    dict set references "$cell/$pin" [$iterm getNet]
  }
}

# Apply the patch: checks, new cells and nets, connections, removals
set added {}
set removed {}
foreach line $lines {
  set verb [lindex $line 0]
  switch -- $verb {
    check {
      lassign $line - cell master
      set found [[[find_inst $cell] getMaster] getName]
      if {$found ne $master} {
        error "eco: $cell is $found in the base, the patch expects $master"
      }
    }
    add {
      lassign $line - cell master
      set library_cell [$db findMaster $master]
      if {$library_cell eq "NULL" || [$block findInst $cell] ne "NULL"} {
        error "eco: cannot add $cell of $master"
      }
      lappend added [odb::dbInst_create $block $library_cell $cell]
    }
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    connect {
      lassign $line - cell pin kind name other
      if {$kind eq "net"} {
        set net [$block findNet $name]
      } elseif {$kind eq "pin"} {
        set net [dict get $references "$name/$other"]
      } else {
        error "eco: unknown reference in '$line'"
      }
      set iterm [[find_inst $cell] findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} {
        error "eco: cannot connect '$line'"
      }
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    remove {
      set inst [find_inst [lindex $line 1]]
      lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getBBox]]
      odb::dbInst_destroy $inst
    }
    default {
      error "eco: unknown line '$line'"
    }
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set terminal [$iterm getMTerm]
    if {[$terminal getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[$terminal getName] is left unconnected"
    }
  }
}
global_connect
note "patch: [llength $added] cells added, [llength $removed] removed"

# Find the free sites of a row span: sites under fill cells or under no cell
# Fill cells are the physical-only masters of the fill list; taps, decaps of other lists and logic stay.
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  lappend fill_masters $name
}
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

# Place each new cell on the free run nearest the centre of the pins that it joins
# A run is a stretch of one row covered by fill cells or by nothing. The fill cells under the new
# cell are removed; detailed placement below then only checks the new cells, every other cell locked.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
proc pin_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$other_inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc window_cells {low high} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $low && [$box yMin] < $high} {
      lappend cells $inst
    }
  }
  return $cells
}
proc row_cells {row candidates} {
  set box [$row getBBox]
  set cells {}
  foreach inst $candidates {
    set cell_box [$inst getBBox]
    if {[$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin] &&
        [$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax]} {
      lappend cells [list [$cell_box xMin] [$cell_box xMax] $inst]
    }
  }
  return [lsort -integer -index 0 $cells]
}
set displaced {}
set search_rows 6
foreach inst $added {
  lassign [pin_centre $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set reach [expr {($search_rows + 1) * $height}]
  set candidates [window_cells [expr {$target_y - $reach}] [expr {$target_y + $reach}]]
  foreach row $rows {
    set box [$row getBBox]
    set row_centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($row_centre - $target_y) > $search_rows * $height} {
      continue
    }
    # Walk the row's blocked spans and judge each free gap between them
    set edge [$box xMin]
    set spans {}
    foreach entry [row_cells $row $candidates] {
      lassign $entry low high cell
      if {![is_fill $cell]} {
        lappend spans [list $edge $low]
        set edge [expr {max($edge, $high)}]
      }
    }
    lappend spans [list $edge [$box xMax]]
    foreach span $spans {
      lassign $span low high
      if {$high - $low < $width} {
        continue
      }
      set x [expr {$target_x - $width / 2.0}]
      set x [expr {max($low, min($high - $width, $x))}]
      set x [expr {[$box xMin] + round(($x - [$box xMin]) / double($::site_width)) * $::site_width}]
      if {$x < $low} {
        set x [expr {$x + $::site_width}]
      }
      if {$x + $width > $high} {
        continue
      }
      set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($row_centre - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x [$box yMin] [$row getOrient] $row]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free run within $search_rows rows of [$inst getName]"
  }
  lassign $best cost x y orient row
  foreach entry [row_cells $row $candidates] {
    lassign $entry low high cell
    if {[is_fill $cell] && $low < $x + $width && $high > $x} {
      lappend displaced [list [$cell getName] [[$cell getMaster] getName]]
      odb::dbInst_destroy $cell
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  note [format "placed %s (%s) at (%.3f, %.3f) %s, %.2f um from its pins' centre" [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / double($units)}] [expr {$y / double($units)}] $orient \
    [expr {$cost / double($units)}]]
}
foreach cell $displaced {
  note "fill cell removed under a new cell: [join $cell { }]"
}

# Legalize the new cells alone
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    dict set statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
foreach inst $added {
  note [format "legalized %s at (%.3f, %.3f)" [$inst getName] \
    [expr {[lindex [$inst getLocation] 0] / double($units)}] [expr {[lindex [$inst getLocation] 1] / double($units)}]]
}

# Take the fill out for routing, keeping each fill cell's name, master and place
# The flow routes before it fills, and the ECO routes as the flow does.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
note "fill cells taken out for routing: [llength $fill_cells]"

# Compare every start cell but the fill with the base
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    continue
  }
  lassign [dict get $before_insts $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    note "resized: $name $master -> [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    note "moved: $name"
  }
}
note "cells: [llength $added] added, [llength $removed] removed, $resized resized, $moved moved"

# Take the wires off the nets whose pins changed
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    lappend changed_nets $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach name [dict keys $before_nets] {
  if {[$block findNet $name] eq "NULL"} {
    note "net removed: $name"
  }
}
note "nets whose pins changed: [llength $changed_nets] ([join [lsort $changed_nets] {, }])"

# Take the wires off the listed nets that the router cannot keep
# ECO_REROUTES lists them, one 'NET -- reason' or 'pin:NAME -- reason' a line.
set listed_nets {}
set file [open $::env(ECO_REROUTES)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [string trim [lindex [split [string map [list " -- " "\x01"] $line] "\x01"] 0]]
  set nets {}
  if {[string match pin:* $name]} {
    # Take every net on a pin of that name
    set pin [string range $name 4 end]
    foreach net [$block getNets] {
      if {![$net isSpecial] && [lsearch -exact [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}] $pin] >= 0} {
        lappend nets $net
      }
    }
  } else {
    lappend nets [$block findNet $name]
  }
  if {[llength $nets] == 0 || [lindex $nets 0] eq "NULL"} {
    error "eco: listed net $name is not in the base"
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "listed $name: [llength $nets] nets routed again"
  lappend listed_nets {*}$nets
}
close $file
note "listed nets routed again: [llength $listed_nets]"

# Route those nets
global_route -end_incremental
note "global route ended ([elapsed])"
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_6_eco_drc.rpt -verbose 1]
append_env_var route_arguments dbProcessNode -db_process_node 1
append_env_var route_arguments OR_SEED -or_seed 1
append_env_var route_arguments OR_K -or_k 1
append_env_var route_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Route again, and on a pin without an access point take its net's wires off as well
# The router can stop on a pin of a net that the patch left alone (DRT-1231). Such a net is reported
# here; compare_routes.py then fails until it is listed with its reason.
set rounds 0
while {1} {
  utl::teeStringBegin
  set stopped [catch {detailed_route {*}$route_arguments} message]
  set output [utl::teeStringEnd]
  if {!$stopped} {
    break
  }
  incr rounds
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $output - cell pin] || $rounds > 8} {
    error "eco: detailed route stopped: $message"
  }
  set net [[[find_inst $cell] findITerm $pin] getNet]
  note "router stopped on $cell/$pin without an access point: net [$net getName] routed again"
  global_route -start_incremental
  odb::dbWire_destroy [$net getWire]
  global_route -end_incremental
}
if {![design_is_routed]} {
  error "eco: unrouted nets after the ECO"
}
note "detailed route ended after [expr {$rounds + 1}] passes ([elapsed])"

# Put the fill back as it was, and fill the sites that the removed cells and the displaced fill left
foreach cell $fill_cells {
  lassign $cell name master location orient status
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
set before_fill [llength [$block getInsts]]
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement
global_connect
foreach inst [$block getInsts] {
  if {[string match ECO_FILL_* [$inst getName]]} {
    note "fill cell added: [$inst getName] [[$inst getMaster] getName]"
  }
}
note "fill: [llength $fill_cells] put back, [llength $displaced] removed under new cells,\
 [expr {[llength [$block getInsts]] - $before_fill}] added"

# List the nets whose pins changed, for the comparison of the routes with the base's
set listing [open $::env(RESULTS_DIR)/5_6_eco_nets.txt w]
foreach name [lsort $changed_nets] {
  puts $listing $name
}
close $listing

# Write the routed database
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc

note "ECO stage ([elapsed])"
close $report
