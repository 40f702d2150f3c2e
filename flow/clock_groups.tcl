# Group trees of clk_core to one depth

# Below each group's cell (a free-running buffer or a gate clone on its region's tap), every register
# lies behind exactly three buffers: the group's driver beside its cell, a mid at the centre of at
# most mid_limit leaves, and a leaf at the centre of a cluster of at most leaf_limit registers.
# flow/clock_balance.tcl then sizes the drivers, mids and leaves to even out the arrivals. The tree builder's own group trees took ten levels and 276 ps at SS in run
# full20c (runs/breakdown20c.rst). With five leaves a mid, a gate clone of 380 registers drove five
# mids, sized up to BUFx24 by the balance, at 73 ps of slew and stayed 40 ps late at ICGx5 (tree stage
# of run tree21e); with eight, it drives three.
#
# Each macro's clock pins take a leaf of their own beside the pins, on a BUFx24 beside the region's tap
# (at the tap's depth), so that the macros are clocked a group cell and a mid, about 35 ps at FF, ahead
# of the registers around them. The macros' only view asks 50 ps of hold at every data input, which
# took about 450 of run full20c's hold buffers with the macros at the registers' depth; setup into the
# macros had 400 ps to spare at SS and the read data's hold at the capture registers 179 ps (tree
# stage of run tree21b),
# which the earlier clock takes about 60 ps from at SS (review row R21).
set leaf_limit 20
set leaf_reach 40.0
# No register farther than leaf_radius um (across plus up) from its leaf
# u_regress.tap_south[7], 30 um from its leaf's other registers, met 59.6 ps at SS on the global
# routes of the tree stage (run tree21j), the spare flip-flops of island 14 53.8 ps; at 22 um the
# slowest register read 47.6 ps (tree stage of run tree21l).
set leaf_radius 22.0
set mid_limit 8
set mid_reach 40.0
set group_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set mid_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set small_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set macro_leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
# A register file's leaf drives its two clock pins, and its BUFx12f met 64.1 ps of slew at its own
# output at SS once routed (clk_leaf_macro_6, run full21d, own clock-slew check on the ECO's
# extraction); a BUFx16f left 50.4 ps at the pins at SS on the global routes of the tree stage (run
# tree21o), so those leaves take a BUFx24.
set macro_pair_leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Cut points {x y item} into parts of at most limit points and at most reach um across, by halving
# across the wider side
# A reach of 20 um left clusters of one to three registers whose leaves came 49 ps early even at
# BUFx2 (tree stage of run full21c), and one of 25 um left the earliest leaves 36 ps early (tree stage
# of run tree21h); at 40 um only a register far from its group's others takes a leaf of its own.
proc split_points {points limit reach {radius 1e9}} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [points_centre $points] centre_x centre_y
  set farthest 0.0
  foreach point $points {
    set farthest [expr {max($farthest, abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y))}]
  }
  if {$count == 1 || ($count <= $limit && max($width, $height) <= $reach && $farthest <= $radius)} {
    return [list $points]
  }
  set parts [expr {max(2, int(ceil($count / double($limit))))}]
  set first [expr {int(round($count * ($parts / 2) / double($parts)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  return [concat [split_points [lrange $sorted 0 [expr {$first - 1}]] $limit $reach $radius] \
    [split_points [lrange $sorted $first end] $limit $reach $radius]]
}

# Find the centre of points {x y item}
proc points_centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Place a buffer that drives a new net, with no input yet
proc tree_buffer {master name x y} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int(($x - [$master getWidth] / $dbu / 2.0) * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Find the output net of a group's cell
proc group_output {inst} {
  return [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
}

# Size the group cells for their mids
# Gate clones become ICGx4 on the first threshold flavour. Free-running groups keep a BUFx4f, which
# is nearer a gate clone's delay than a strong buffer.
foreach name $::clock_groups {
  set inst [$block findInst $name]
  $inst swapMaster [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_master : $group_master}]
}

# Give each macro a leaf beside its clock pins, 4 um outside the macro edge with the pins
set macro_leaves {}
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name mterm_name net_name
  if {$net_name ne "clk_core"} {
    error "clock_groups: $inst_name/$mterm_name was on $net_name, not on clk_core"
  }
  dict lappend macro_pins $inst_name $mterm_name
}
set index 0
dict for {inst_name mterm_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set centres [lmap mterm_name $mterm_names {pin_centre [$inst findITerm $mterm_name]}]
  lassign [points_centre $centres] x y
  set body [$inst getBBox]
  set width [expr {[$macro_leaf_master getWidth] / $dbu}]
  if {$x - [$body xMin] / $dbu < [$body xMax] / $dbu - $x} {
    set leaf_x [expr {[$body xMin] / $dbu - 4.0 - $width / 2.0}]
  } else {
    set leaf_x [expr {[$body xMax] / $dbu + 4.0 + $width / 2.0}]
  }
  set master [expr {[llength $mterm_names] > 1 ? $macro_pair_leaf_master : $macro_leaf_master}]
  set leaf [tree_buffer $master clk_leaf_macro_$index $leaf_x $y]
  foreach mterm_name $mterm_names {
    [$inst findITerm $mterm_name] connect [[$leaf findITerm Y] getNet]
  }
  lappend macro_leaves [list $leaf_x $y $leaf]
  puts "clock_groups: $inst_name ($mterm_names) on clk_leaf_macro_$index"
  incr index
}

# Hang each region's macro leaves on a BUFx24 of their own beside the region's tap, fed as the tap is
# The tap that drove its group cells and the macro leaves met 61.1 ps of slew at the leaves of
# u_chroma0 and u_chroma1, 45 um north of it, at SS on the global routes of the tree stage (run
# tree21k); a leaf moved halfway to its tap met 89.1 ps at the register file's pins (run tree21l), as
# the wire to the macro's pins then runs along its edge. On a driver of their own the leaves' inputs
# read under 47.6 ps (run tree21o), one stage from the branch point as before.
set macro_taps [dict create]
foreach entry $macro_leaves {
  lassign $entry x y leaf
  set region [region_of $x]
  if {![dict exists $macro_taps $region]} {
    set tap [[[lindex $level_nodes $region 1] getFirstOutput] getInst]
    lassign [$tap getLocation] tap_x tap_y
    dict set macro_taps $region [clock_cell [$tap getMaster] clk_trunk_mtap_$region [expr {$tap_x / $dbu}] \
      [expr {$tap_y / $dbu + 1.0}] [[$tap findITerm A] getNet]]
  }
  [$leaf findITerm A] connect [dict get $macro_taps $region]
}

# Build each group's leaves and mids
set group_index 0
set leaf_count [llength $macro_leaves]
set mid_count 0
foreach name $::clock_groups {
  set cell [$block findInst $name]
  set group_net [group_output $cell]
  set sinks {}
  foreach iterm [$group_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock_groups: group $name has no clock pin"
  }

  # Cluster the registers under leaves
  set leaves {}
  set index 0
  foreach cluster [split_points $sinks $leaf_limit $leaf_reach $leaf_radius] {
    lassign [points_centre $cluster] x y
    set master [expr {[llength $cluster] <= $leaf_limit / 2 ? $small_leaf_master : $leaf_master}]
    set leaf [tree_buffer $master clk_leaf_${group_index}_$index $x $y]
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect [[$leaf findITerm Y] getNet]
    }
    lappend leaves [list $x $y $leaf]
    incr index
  }
  incr leaf_count $index

  # Cluster the leaves under mids
  set index 0
  set mids {}
  foreach cluster [split_points $leaves $mid_limit $mid_reach] {
    lassign [points_centre $cluster] x y
    set mid [tree_buffer $mid_master clk_mid_${group_index}_$index $x $y]
    foreach point $cluster {
      [[lindex $point 2] findITerm A] connect [[$mid findITerm Y] getNet]
    }
    lappend mids [list $x $y $mid]
    incr index
  }

  # Drive the mids from a strong buffer beside the group's cell, both at the mids' centre
  # A gate clone that drove its mids itself met 50 to 155 ps of slew at them from the tap (tree stage
  # of run tree21c) and 73 to 77 ps at ICGx5 from their centre, with the balance's BUFx24 mids (tree
  # stages of runs tree21e and tree21f), 40 ps late; a free-running group's buffer came about 25 ps
  # before a clone. Behind a driver of their own, every group's cell drives one short net.
  lassign [points_centre $mids] x y
  set driver [tree_buffer $driver_master clk_drive_$group_index $x $y]
  [$driver findITerm A] connect $group_net
  foreach entry $mids {
    [[lindex $entry 2] findITerm A] connect [[$driver findITerm Y] getNet]
  }
  # The group's cell stands halfway from its tap to its driver
  # Beside its driver, the tap's wire to it met 52.4 ps at a gate clone's CLK and 59.8 ps at a free
  # group's buffer at SS on the global routes of the tree stage (runs tree21k and tree21l); halfway,
  # both kept under 47.6 ps (tree stage of run tree21m).
  set cell_input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
  lassign [[[[$cell_input getNet] getFirstOutput] getInst] getLocation] tap_x tap_y
  $cell setLocation [expr {int(($x * $dbu + $tap_x) / 2)}] [expr {int(($y * $dbu + $tap_y) / 2)}]
  incr mid_count $index
  puts "clock_groups: $name, [llength $sinks] registers, [llength $leaves] leaves, $index mids"
  incr group_index
}
puts "clock_groups: [llength $::clock_groups] groups, $mid_count mids, $leaf_count leaves"

# Keep clk_core's tree nets from other repairs
# The tree builder's repair of clock nets buffered a gate clone's net (load_slew6504, a BUFx16f) in
# the tree stage of run tree21a, although it builds clk_ring alone.
set pending [list [$block findNet clk_core]]
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  incr kept
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    }
  }
}
puts "clock_groups: $kept nets of clk_core's tree kept from repair"
