# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the port or clock gate behind a clock net
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      return [expr {$bterm eq "" ? "" : [$bterm getName]}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Release clk_core's tree nets, kept from the tree builder's repair by flow/clock_groups.tcl
# The database refuses any connection change on a net kept so (ODB-1106).
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}

# Keep the signal ports' nets again, from pin to port buffer (flow/port_buffers.tcl)
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND CLOCK} && [$bterm getName] ni {clk_core clk_ring} && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# Buffer each clock port at its pin
# The SDC drives the clock ports through a BUFx2, which met the wire to the root buffer at 76 ps at the
# slow corner on clk_ring (run full1). The buffer takes that wire over.
set port_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
foreach port_name {clk_core clk_ring} {
  set bterm [$block findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block $port_buffer clkbuf_port_$port_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tree_net [$bterm getNet]
  set port_net [odb::dbNet_create $block ${port_name}_port]
  $port_net setSigType CLOCK
  $bterm connect $port_net
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  puts "post_cts: $port_name buffered at ([format %.1f [expr {$x / $dbu}]], [format %.1f [expr {$y / $dbu}]])"
}
global_connect

# Repeat clk_ring's long wire from its port's buffer to the tree's root
# The tree builder places clk_ring's root at the centre of its registers, about 150 um from the
# port, and the port's BUFx12f met 87.0 ps of slew at that root's input at SS once routed (run full21d,
# own clock-slew check on the ECO's extraction). A BUFx12f midway halves the wire.
set ring_buffer [$block findInst clkbuf_port_clk_ring]
set ring_net [[$ring_buffer findITerm Y] getNet]
set ring_sinks {}
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ring_sinks $iterm
  }
}
if {[llength $ring_sinks] != 1} {
  error "post_cts: clk_ring's port buffer drives [llength $ring_sinks] pins, not the tree's root alone"
}
lassign [[$ring_buffer findITerm Y] getAvgXY] found from_x from_y
lassign [[lindex $ring_sinks 0] getAvgXY] found to_x to_y
set ring_length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
if {$ring_length > 100.0} {
  set repeater [odb::dbInst_create $block $port_buffer clkbuf_repeat_clk_ring]
  $repeater setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
  $repeater setPlacementStatus PLACED
  set repeat_net [odb::dbNet_create $block clk_ring_repeat]
  $repeat_net setSigType CLOCK
  [lindex $ring_sinks 0] disconnect
  [lindex $ring_sinks 0] connect $repeat_net
  [$repeater findITerm Y] connect $repeat_net
  [$repeater findITerm A] connect $ring_net
  puts "post_cts: clk_ring's [format %.1f $ring_length] um from its port's buffer to its root repeated midway"
}
global_connect

# Pad clk_core's root to release 1.1's latency
# The chip's tree was built for release 1.1's models, and release 2.1 keeps them within 25 ps at SS,
# TT and FF (review row R20). Routed, the tree of run full21b came out 46.8 ps earlier at SS and
# 23.7 ps at FF than release 1.1's register latency in sign-off's measure (323.3 against 370.1 ps,
# 209.1 against 232.8 ps), before each group took a driver of its own. BUFx4f stages after the
# port's buffer, on the part of the tree that every register shares, add no skew and no OCV between
# registers; three at the port added 72 ps at SS on the global routes of the tree stage, which read
# the tree about 9% later than routed (tree stage of run tree21e).
# The pad stands beside the feed's first BUFx24, so that the port's BUFx12f drives the long wire: at
# the port, one BUFx4f drove that wire at 85.1 ps of slew at SS (tree stage of run full21d). Beside
# the feed, one stage added 24.6 ps less at SS on the global routes (tree stage of run tree21i), and
# two stood there in run tree21j (401.5 ps at SS on the global routes). The trunk with a stage every
# 40 um (flow/clock_trunk.tcl) adds those stages itself: without a pad it read 414.0 ps at SS and
# 267.4 ps at FF on the global routes (tree stage of run tree21o), about 376 and 243 ps routed at
# run full21d's ratio of 0.907, against release 1.1's 370.1 and 232.8 ps. No pad stage is left.
set pad_stages 0
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_buffer [$block findInst clkbuf_port_clk_core]
set tree_net [[$port_buffer findITerm Y] getNet]
set feed_buffer [$block findInst clk_trunk_feed_1]
if {$feed_buffer eq "NULL"} {
  error "post_cts: no clk_trunk_feed_1 to pad ahead of"
}
lassign [$feed_buffer getLocation] pad_x pad_y
set pad_x [expr {$pad_x - ($pad_stages + 1) * [$pad_master getWidth]}]
if {$pad_stages > 0} {
  [$port_buffer findITerm Y] disconnect
  set feed [odb::dbNet_create $block clk_root_pad_net]
  $feed setSigType CLOCK
  [$port_buffer findITerm Y] connect $feed
  for {set stage 0} {$stage < $pad_stages} {incr stage} {
    set pad [odb::dbInst_create $block $pad_master clk_root_pad_$stage]
    $pad setLocation [expr {$pad_x + ($stage + 1) * [$pad_master getWidth]}] $pad_y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $feed
    if {$stage == $pad_stages - 1} {
      set feed $tree_net
    } else {
      set feed [odb::dbNet_create $block clk_root_pad_${stage}_net]
      $feed setSigType CLOCK
    }
    [$pad findITerm Y] connect $feed
  }
}
detailed_placement
puts "post_cts: clk_core's root padded with $pad_stages [$pad_master getName]"

# Time the tree on global routes
# Estimated on placement with clock wires on M5, the tree of run full20c read its registers 9% later
# at SS than once routed, and the repair that followed balanced hold to arrivals that routing then
# moved (review row R23). Global routing routes the clock nets ahead of the data nets, and the
# estimate on its routes is the closest that this stage has to the routed wires. Each change after
# this routes its own nets again.
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# Even out the group trees by sizing, on the propagated tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc
source [file join [file dirname [info script]] clock_balance.tcl]

# Count the port budgets from the built tree
# at_mean_arrival reads register arrivals only once the tree exists, so the SDC is read again.
source $::env(CONSTRAINTS_DIR)/flow.sdc

# Report clock arrivals by branch
# Latest at the slow corner and earliest at the fast corner, in reports/4_clock_branches.txt, on the
# global routes.
estimate_parasitics -global_routing
set arrivals [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    if {[$master getType] eq "BLOCK" && [regexp {clk$} $pin_name]} {
      set group macros
    } elseif {[regexp {^(SDFH|DFFH)} [$master getName]] && $pin_name eq "CLK"} {
      if {![dict exists $roots $net]} {
        dict set roots $net [clock_root $net]
      }
      set group [dict get $roots $net]
    } else {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "post_cts: no clock arrival at [$inst getName]/$pin_name"
    }
    dict lappend arrivals $group [list $late $early]
  }
}
set branch_report [open $::env(REPORTS_DIR)/4_clock_branches.txt w]
puts $branch_report "# Clock arrivals after the tree (ps, placement parasitics): slow corner latest, fast corner earliest"
dict for {group list} $arrivals {
  set late [lsort -real [lmap item $list {lindex $item 0}]]
  set early [lsort -real [lmap item $list {lindex $item 1}]]
  set line [format "%-16s pins %5d  slow %6.1f to %6.1f, mean %6.1f  fast %6.1f to %6.1f, mean %6.1f" $group \
    [llength $list] [lindex $late 0] [lindex $late end] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    [lindex $early 0] [lindex $early end] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
  puts "post_cts: $line"
  puts $branch_report $line
}
close $branch_report

# Repair setup and hold at both corners on placement estimates
# The repair on global routes stopped on EST-0104 in this stage, after the balance's incremental
# routing, with or without a fresh global routing ahead of it (run full21a); on placement estimates,
# clock wires on M5 (flow/pre_cts.tcl), it ran. The tree's groups were balanced on the global routes
# above, which keeps the groups' arrivals close to the routed ones where hold depends on them; the
# estimate's common offset in the trunk moves launch and capture alike.
estimate_parasitics -placement
source [file join [file dirname [info script]] delay_cells.tcl]
repair_timing_helper -setup
hold_repair_with_delay_cells {repair_timing_helper -hold}

# Legalize what repair moved
# The routing stage routes every net again; inside an incremental routing, legalizing the repair's
# buffers crashed the global router (signal 11 in addDirtyNet, run full21a).
detailed_placement
check_placement -verbose
