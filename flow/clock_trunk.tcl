# Clock trunk along the long axis

# Split clk_core's registers into regions across the core, feed each region from a tap buffer at its
# centre, and drive the taps from the west pin through a binary trunk in which every tap lies behind
# the same buffers and about the same length of wire, a BUFx24 at least every 40 um. Below each tap, one cell starts each group of at most
# group_limit registers: a clone of the group's clock gate, or a buffer for free-running registers.
# flow/clock_groups.tcl then builds every group's tree to one depth, macros included, and the tree
# builder builds clk_ring alone.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set trunk_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Regions: 2^levels across the core, about 40 um wide
set trunk_levels 3
set region_count [expr {1 << $trunk_levels}]
set region_width [expr {($core_east - $core_west) / $region_count}]
set group_limit 250
set gated_limit 400
set gated_least 60
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
# The first feed_fast feed stages take the SLVT BUFx24, to centre the insertion in release 1.1's window
# On the tree stage's global routes against run full21e's tree (414.0 / 321.1 / 267.4 ps at SS / TT /
# FF), the mean latency moved -8.9 / -4.9 / -3.0 ps with three LVT feed stages (trial t22b), -24.7 /
# -15.2 / -8.2 ps with three SLVT ones (t22d) and -39.2 / -24.5 / -12.9 ps with every trunk cell SLVT
# (t22c). Both edges lie within 15 ps of release 1.1's for a move between -26.0 and -9.7 ps at SS,
# -28.0 and -3.2 at TT and -27.7 and +0.1 at FF; two SLVT stages, about -19 / -12 / -6 ps, keep
# every corner at least 6 ps inside.
set feed_fast 2
set feed_fast_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
# At most stage_reach um of wire between two trunk stages
# With 80 um from the feed's last BUFx24 to each branch buffer, the branch buffer's input met 67.6 ps
# of slew at SS on the global routes of the tree stage (run tree21j). At 40 um the feed's inputs met
# 18.4 to 24.7 ps (run full21e), a stage more than the slew bar needs; at 60 um, three feed stages of
# 52.8 um, they met 32.0 to 38.9 ps and every tree pin at most 48.2 ps (trial t22b).
set stage_reach 60.0
set free_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

# Place a clock cell with its input on a net and its output on a new net
# ORFS sources this file inside a procedure, so the procedures below read the block themselves.
proc clock_cell {master name x y input} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Find the region of a point
set ::clock_trunk_regions [list $core_west $region_width $region_count]
proc region_of {x} {
  lassign $::clock_trunk_regions core_west region_width region_count
  return [expr {max(0, min($region_count - 1, int(($x - $core_west) / $region_width)))}]
}

# Find the centre of a pin
proc pin_centre {iterm} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Cut a list of pins into groups of at most limit, south to north
proc cut_groups {iterms limit} {
  set count [expr {int(ceil([llength $iterms] / double($limit)))}]
  set sorted [lsort -real -index 1 [lmap iterm $iterms {list $iterm [lindex [pin_centre $iterm] 1]}]]
  set size [expr {int(ceil([llength $sorted] / double(max(1, $count))))}]
  set groups {}
  for {set start 0} {$start < [llength $sorted]} {incr start $size} {
    lappend groups [lmap item [lrange $sorted $start [expr {$start + $size - 1}]] {lindex $item 0}]
  }
  return $groups
}

# Collect clk_core's sinks: registers by region, and clock gates
set root_net [$block findNet clk_core]
if {$root_net eq "NULL"} {
  error "clock_trunk: no net clk_core"
}
set free_sinks [lrepeat $region_count {}]
set gates {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  set region [region_of [lindex [pin_centre $iterm] 0]]
  lset free_sinks $region [concat [lindex $free_sinks $region] [list $iterm]]
}

# Build the trunk: from the west pin to the centre, then halve the span at each level
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set centre_x [expr {($core_west + $core_east) / 2.0}]
# The port's own buffer (flow/post_cts.tcl) sits at the pin, so the feed's first buffer stands one
# step east of it and its last at the centre.
set feed_step $stage_reach
set feed_count [expr {int(ceil(($centre_x - $core_west) / $feed_step))}]
set net $root_net
for {set step 1} {$step <= $feed_count} {incr step} {
  set x [expr {$core_west + 1.0 + $step * ($centre_x - $core_west - 1.0) / $feed_count}]
  set y [expr {$pin_y + ($trunk_y - $pin_y) * $step / $feed_count}]
  set master [expr {$step <= $feed_fast ? $feed_fast_master : $trunk_master}]
  set net [clock_cell $master clk_trunk_feed_$step $x $y $net]
}
# Halve the span at each branching level, with a repeater in every stretch over stage_reach, and let
# the last branch feed all the taps of its part
# A binary level more cost a buffer stage of about 35 ps at SS on every path (tree stage of run
# tree21b).
set level_nodes [list [list $centre_x $net]]
set span [expr {$core_east - $core_west}]
for {set level 1} {$level <= $trunk_levels - 2} {incr level} {
  set span [expr {$span / 2.0}]
  set next {}
  foreach node $level_nodes {
    lassign $node x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $span / 2.0}]
      set index [llength $next]
      set input $net
      set pieces [expr {int(ceil(abs($child_x - $x) / $stage_reach))}]
      for {set piece 1} {$piece < $pieces} {incr piece} {
        set input [clock_cell $trunk_master clk_trunk_${level}_${index}_r$piece \
          [expr {$x + ($child_x - $x) * $piece / $pieces}] $trunk_y $input]
      }
      lappend next [list $child_x [clock_cell $trunk_master clk_trunk_${level}_$index $child_x $trunk_y $input]]
    }
  }
  set level_nodes $next
}
set taps {}
set tap_count [expr {$region_count / [llength $level_nodes]}]
foreach node $level_nodes {
  lassign $node x net
  # Each tap takes a BUFx24 of its own beside the branch point
  # One branch buffer that drove its four taps, 20 and 59 um either side, met 51.9 ps at the outer
  # taps' inputs at SS on the global routes (tree stage of run tree21k), and a second one for the two
  # outer taps 54.4 ps (run tree21n); one buffer a tap, each on a single wire, 47.6 ps (run tree21o).
  set branch [[$net getFirstOutput] getInst]
  set tap_nets [list $net]
  for {set index 1} {$index < $tap_count} {incr index} {
    lappend tap_nets [clock_cell $trunk_master [$branch getName]_d$index $x [expr {$trunk_y + $index}] \
      [[$branch findITerm A] getNet]]
  }
  for {set index 0} {$index < $tap_count} {incr index} {
    set tap_x [expr {$x - $span / 2.0 + ($index + 0.5) * $span / $tap_count}]
    lappend taps [list $tap_x [clock_cell $trunk_master clk_trunk_tap_[llength $taps] $tap_x $trunk_y \
      [lindex $tap_nets $index]]]
  }
}
set level_nodes $taps
puts "clock_trunk: $feed_count feed buffers, the last at the centre at [format %.1f $centre_x] um, [llength $next] branch buffers, $region_count taps"

# Feed each group of free registers from a buffer on its region's tap
set ::clock_groups {}
for {set region 0} {$region < $region_count} {incr region} {
  lassign [lindex $level_nodes $region] tap_x tap_net
  set index 0
  foreach group [cut_groups [lindex $free_sinks $region] $group_limit] {
    set name clk_free_${region}_$index
    set free_net [clock_cell $free_master $name [expr {$tap_x - 2.0}] $trunk_y $tap_net]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $free_net
    }
    lappend ::clock_groups $name
    puts "clock_trunk: $name in region $region, [llength $group] registers"
    incr index
  }
}

# Clone each clock gate into every group of its registers
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [region_of [lindex [pin_centre $iterm] 0]] $iterm
    }
  }

  # Join a region that holds few of the gate's registers to the nearest region that takes a clone
  # Release 2.0 cloned a gate only in its own region and the next ones, since a clone 160 um from the
  # gate met its enable 100 ps late with its clock 166 ps ahead of its registers (placed trial at
  # 1.052 ns). Two buffers below the clone, the clock leads by about 110 ps at SS, and the far
  # registers joined to a near clone drove mids up to 110 um away at 185 ps of slew (tree stage,
  # run tree21a), so every region with enough of the gate's registers takes a clone.
  lassign [$gate getLocation] gate_x gate_y
  set gate_region [region_of [expr {$gate_x / $dbu}]]
  set large [lmap {region members} $by_region {
    expr {[llength $members] >= $gated_least ? $region : [continue]}
  }]
  if {[llength $large] == 0} {
    set large [list $gate_region]
  }
  dict for {region members} $by_region {
    if {$region in $large} {
      continue
    }
    set nearest [lindex [lsort -integer -stride 2 -index 0 [concat {*}[lmap other $large {list [expr {abs($other - $region)}] $other}]]] 1]
    dict lappend by_region $nearest {*}$members
    dict unset by_region $region
  }
  set first 1
  dict for {region members} $by_region {
    lassign [lindex $level_nodes $region] tap_x tap_net
    set index 0
    foreach group [cut_groups $members $gated_limit] {
      if {$first} {
        set clone $gate
        set clone_net $gated_net
        set first 0
      } else {
        set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_${region}_$index]
        foreach pin {ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block [$gated_net getName]_${region}_$index]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $clone_net
      }
      [$clone findITerm CLK] disconnect
      [$clone findITerm CLK] connect $tap_net
      $clone setLocation [expr {int(($tap_x + 2.0) * $dbu)}] [expr {int($trunk_y * $dbu)}]
      $clone setPlacementStatus PLACED
      lappend ::clock_groups [$clone getName]
      puts "clock_trunk: [$clone getName] in region $region, [llength $group] registers"
      incr index
    }
  }
}

# Build each group's tree to one depth, the macros on the free groups' trees
source [file join [file dirname [info script]] clock_groups.tcl]

# Give the tree builder clk_ring alone
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets clk_ring]
