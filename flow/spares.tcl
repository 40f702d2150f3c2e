# Spare cell islands

# Island rules
# A later metal-only change wires a spare to logic up to 40 um away along the routing grid. The
# centres are searched for 1 um less, since a placed island sits a little off its centre.
set reach 40.0
set search_reach [expr {$reach - 1.0}]
set share 0.01
set ties_per_island 2
set mix {sdfh 4 inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 ao22 2}

# Weigh a row up or down as 4 um along the row, to keep an island compact
# The hook is sourced inside a procedure, so what the procedures below share is global.
set ::spare_row_cost 4.0

# Read the block
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::spare_dbu $dbu

# Refuse a second insertion
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] exists already"
  }
}

# Count the standard cells and find the scan flip-flop and tie cell in use
set cells 0
set flop_counts [dict create]
set tie_master NULL
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr flop_counts [$master getName]
  } elseif {[$master getType] eq "CORE_TIELOW"} {
    set tie_master $master
  }
}
if {[dict size $flop_counts] == 0 || $tie_master eq "NULL"} {
  error "spares: the netlist has no scan flip-flop or no tie-low cell to copy"
}
set flop_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
if {![regexp {_(ASAP7_75t_[A-Z]+)$} [$tie_master getName] -> flavor]} {
  error "spares: no threshold flavour in [$tie_master getName]"
}

# Pick the gate masters in the tie cells' flavour
# The kit has no two-input multiplexer. An AO22 with a spare inverter on its select serves as one.
set master_of [dict create sdfh [$db findMaster $flop_name] tielo $tie_master]
dict for {type base} {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 ao22 AO22x1} {
  set master [$db findMaster ${base}_$flavor]
  if {$master eq "NULL"} {
    error "spares: no master ${base}_$flavor"
  }
  dict set master_of $type $master
}

# Find the free-running clock net at the clk_core port, and the scan enable
set clock_port [get_full_name [lindex [get_property [get_clocks clk_core] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no net on $clock_port or scan_en"
}

# Collect the row segments (dbu): y, west end, east end, orientation
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set site [[lindex [$block getRows] 0] getSite]
set ::spare_site_width [$site getWidth]
set row_height [$site getHeight]
set ::spare_row_height $row_height
set row_area 0.0
foreach segment $segments {
  lassign $segment y west east
  set row_area [expr {$row_area + ($east - $west) * $row_height / ($dbu * $dbu)}]
}

# Mark the sites that fixed cells take, by row
set ::spare_taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
  }
}

# Sample every row_stride-th row each step um
proc sample {segments row_stride step} {
  set dbu $::spare_dbu
  set row_height $::spare_row_height
  set ys [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
  set sampled [dict create [lindex $ys end] 1]
  for {set index 0} {$index < [llength $ys]} {incr index $row_stride} {
    dict set sampled [lindex $ys $index] 1
  }
  set inner {}
  foreach segment $segments {
    lassign $segment y west east
    if {[dict exists $sampled $y]} {
      for {set x [expr {$west / $dbu + $step}]} {$x < $east / $dbu} {set x [expr {$x + $step}]} {
        lappend inner $x [expr {($y + $row_height / 2.0) / $dbu}]
      }
    }
  }
  return $inner
}

# Sample the rows for the centre search (um)
# A centre lies on a sample. The segment ends are added, since the worst distances lie there.
set candidates [sample $segments 4 4.0]
set points $candidates
foreach segment $segments {
  lassign $segment y west east
  lappend points [expr {$west / $dbu}] [expr {($y + $row_height / 2.0) / $dbu}] [expr {$east / $dbu}] [expr {($y + $row_height / 2.0) / $dbu}]
}

# Give each point its nearest centre
# Returns the worst distance, each centre's cluster of points and the worst point.
proc assign {points centres} {
  set clusters [lrepeat [expr {[llength $centres] / 2}] {}]
  set worst 0.0
  set worst_point {}
  foreach {x y} $points {
    set best 1e30
    set index 0
    set chosen 0
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
        set chosen $index
      }
      incr index
    }
    lset clusters $chosen end+1 [list $x $y]
    if {$best > $worst} {
      set worst $best
      set worst_point [list $x $y]
    }
  }
  return [list $worst $clusters $worst_point]
}

# Find the candidate nearest a point
proc nearest_candidate {x y candidates} {
  set best 1e30
  foreach {cx cy} $candidates {
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best} {
      set best $distance
      set found [list $cx $cy]
    }
  }
  return $found
}

# Find the centre with the least worst distance to a cluster, along the routing grid
# In the axes u = x + y and v = x - y that distance is the larger of the two differences, so the
# centre is the middle of the cluster's box in u and v.
proc minimax_centre {cluster} {
  set u [lmap point $cluster {expr {[lindex $point 0] + [lindex $point 1]}}]
  set v [lmap point $cluster {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$u] + [tcl::mathfunc::max {*}$u]) / 2.0}]
  set v [expr {([tcl::mathfunc::min {*}$v] + [tcl::mathfunc::max {*}$v]) / 2.0}]
  return [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
}

# Find the fewest islands that reach every sampled point
# Each count starts from centres each farthest from those before, then moves each centre to the
# best place for its cluster until none moves. One island covers at most 2 R^2 of rows.
set core [$block getCoreArea]
set start [nearest_candidate [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
  [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] $candidates]
set count [expr {max(1, int(ceil($row_area / (2.0 * $search_reach * $search_reach))))}]
while {1} {
  set centres $start
  while {[llength $centres] < 2 * $count} {
    lassign [assign $points $centres] worst clusters far
    lappend centres {*}[nearest_candidate {*}$far $candidates]
  }
  set best_worst 1e30
  for {set round 0} {$round < 40} {incr round} {
    lassign [assign $points $centres] worst clusters
    if {$worst < $best_worst} {
      set best_worst $worst
      set best $centres
    }
    set moved {}
    foreach cluster $clusters {cx cy} $centres {
      if {[llength $cluster] == 0} {
        lappend moved $cx $cy
      } else {
        lappend moved {*}[nearest_candidate {*}[minimax_centre $cluster] $candidates]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  puts [format "spares: %d islands reach every sampled row point within %.1f um" $count $best_worst]
  if {$best_worst <= $search_reach} {
    break
  }
  incr count
  if {$count > 200} {
    error "spares: no island count reaches every row within $search_reach um"
  }
}

# Number the islands from west to east
set centres [concat {*}[lsort -real -index 0 [lmap {x y} $best {list $x $y}]]]

# Size each island by the row area nearest it
# An island in a macro pin channel then stays small. The channel rows are short and hold the
# capture registers and their hold buffers.
set fine [sample $segments 2 1.0]
lassign [assign $fine $centres] worst clusters
set weights [lmap cluster $clusters {llength $cluster}]
set weight_sum [tcl::mathop::+ {*}$weights]
set total [expr {round($share * $cells)}]

# Share an island's cells among the types by largest remainder, one of each at least
proc share_out {size mix} {
  set mix_sum [tcl::mathop::+ {*}[dict values $mix]]
  set counts [dict create]
  set remainders {}
  set given 0
  dict for {type weight} $mix {
    set exact [expr {max(1.0, double($size) * $weight / $mix_sum)}]
    dict set counts $type [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $type [expr {$exact - int($exact)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$size - $given - 1}]] {
    dict incr counts [lindex $entry 0]
  }
  return $counts
}

# Find the free place nearest a point for a cell of a width (dbu)
# A spare keeps one free site on each side, so that the router reaches every pin of an island.
proc free_place {width x y rows} {
  set site_width $::spare_site_width
  set row_height $::spare_row_height
  set best {}
  set best_cost 1e30
  foreach segment $rows {
    lassign $segment row_y west east
    set row_offset [expr {$::spare_row_cost * abs($row_y + $row_height / 2 - $y)}]
    if {$row_offset >= $best_cost} {
      continue
    }
    set busy {}
    if {[dict exists $::spare_taken $row_y]} {
      set busy [lsort -integer -index 0 [dict get $::spare_taken $row_y]]
    }
    set from $west
    foreach interval [concat $busy [list [list $east $east]]] {
      lassign $interval busy_west busy_east
      set to [expr {min($busy_west, $east)}]
      if {$to - $from >= $width} {
        set low [expr {$west + int(ceil(double($from - $west) / $site_width)) * $site_width}]
        set high [expr {$west + int(floor(double($to - $width - $west) / $site_width)) * $site_width}]
        set place [expr {$west + round(double($x - $width / 2 - $west) / $site_width) * $site_width}]
        set place [expr {min(max($place, $low), $high)}]
        if {$place >= $low} {
          set cost [expr {abs($place + $width / 2 - $x) + $row_offset}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $place $segment]
          }
        }
      }
      set from [expr {max($from, $busy_east)}]
    }
  }
  return $best
}

# Make a cell at the free place nearest a point, fixed, in its row's orientation
proc place_cell {name master x y rows} {
  set site_width $::spare_site_width
  set width [$master getWidth]
  set found [free_place $width $x $y $rows]
  if {[llength $found] == 0} {
    error "spares: no room for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $found place segment
  lassign $segment row_y west east orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::spare_taken $row_y [list [expr {$place - $site_width}] [expr {$place + $width + $site_width}]]
  return $inst
}

# Find the centre of a cell
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build each island
# Gates and ties are made dont_touch further down. The flip-flops are not, since the tree builder
# and the repairs reconnect their clock and scan enable pins (ODB-0370 on a dont_touch cell), and
# scan_stitch.tcl their scan pins. They stay fixed.
set window [expr {round(10.0 * $dbu)}]
set spares {}
set kept {}
set kept_nets {}
set island 0
foreach {x y} $centres weight $weights {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  set rows {}
  foreach segment $segments {
    lassign $segment row_y west east
    if {abs($row_y - $cy) <= $window && $west < $cx + $window && $east > $cx - $window} {
      lappend rows $segment
    }
  }
  set size [expr {round(double($total) * $weight / $weight_sum) - $ties_per_island}]
  set counts [share_out $size $mix]

  # Place the flip-flops nearest the centre, then the gates type by type in turn
  set order {}
  for {set number 0} {$number < [dict get $counts sdfh]} {incr number} {
    lappend order [list sdfh $number]
  }
  set left [dict remove $counts sdfh]
  for {set number 0} {[dict size $left] > 0} {incr number} {
    dict for {type count} $left {
      if {$number < $count} {
        lappend order [list $type $number]
      } else {
        set left [dict remove $left $type]
      }
    }
  }
  set members {}
  foreach entry $order {
    lassign $entry type number
    lappend members [place_cell spare_${island}_${type}_$number [dict get $master_of $type] $cx $cy $rows]
  }

  # Place a tie cell in the middle of each half
  set west_edge [tcl::mathfunc::min {*}[lmap inst $members {[$inst getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap inst $members {[$inst getBBox] xMax}]]
  set ties {}
  for {set number 0} {$number < $ties_per_island} {incr number} {
    set tie_x [expr {$west_edge + ($east_edge - $west_edge) * (2 * $number + 1) / (2 * $ties_per_island)}]
    set tie [place_cell spare_${island}_tielo_$number $tie_master $tie_x $cy $rows]
    set net [odb::dbNet_create $block spare_${island}_tie_$number]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties [list $tie $net {*}[centre_of $tie]]
  }

  # Tie each gate input and flip-flop D to the nearer tie cell
  foreach inst $members {
    lassign [centre_of $inst] x y
    set gap 1e30
    foreach tie $ties {
      lassign $tie tie_inst net tie_x tie_y
      if {abs($tie_x - $x) + abs($tie_y - $y) < $gap} {
        set gap [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        set tie_net $net
      }
    }
    if {[$inst getMaster] eq [dict get $master_of sdfh]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend kept $inst
  }
  foreach tie $ties {
    lassign $tie inst net
    lappend kept $inst
    lappend kept_nets $net
    lappend members $inst
  }
  lappend spares $members
  incr island
}

# Connect the supplies, then keep the gates, ties and tie nets
# global_connect skips a dont_touch cell (ODB-0383).
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# Measure each island
set masters [dict create]
set centres {}
set island 0
foreach members $spares {
  set boxes [lmap inst $members {$inst getBBox}]
  set west [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set east [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set south [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set north [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  lappend centres [expr {($west + $east) / 2.0 / $dbu}] [expr {($south + $north) / 2.0 / $dbu}]
  set flops 0
  foreach inst $members {
    dict incr masters [[$inst getMaster] getName]
    if {[$inst getMaster] eq [dict get $master_of sdfh]} {
      incr flops
    }
  }
  puts [format "spares: island %d at (%.1f, %.1f), %d cells (%d flip-flops) over %.1f x %.1f um" $island \
    {*}[lrange $centres end-1 end] [llength $members] $flops [expr {($east - $west) / $dbu}] [expr {($north - $south) / $dbu}]]
  incr island
}

# Find the worst distance from any row site to the nearest island centre (um)
# Along a row the distance to the nearest centre is a minimum of V shapes, so its greatest value
# lies at a segment end or where a rising side meets a falling one.
set worst 0.0
foreach segment $segments {
  lassign $segment y west east
  set y [expr {($y + $row_height / 2.0) / $dbu}]
  set west [expr {$west / $dbu}]
  set east [expr {$east / $dbu}]
  set offsets {}
  foreach {cx cy} $centres {
    lappend offsets $cx [expr {abs($y - $cy)}]
  }
  set xs [list $west $east]
  foreach {rising_x rising_dy} $offsets {
    foreach {falling_x falling_dy} $offsets {
      set x [expr {($rising_x + $falling_x + $falling_dy - $rising_dy) / 2.0}]
      if {$x > $rising_x && $x < $falling_x && $x > $west && $x < $east} {
        lappend xs $x
      }
    }
  }
  foreach x $xs {
    set nearest 1e30
    foreach {cx dy} $offsets {
      set nearest [expr {min($nearest, abs($x - $cx) + $dy)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_site [list $x $y]
    }
  }
}

# Report the spares
set spare_count [llength [concat {*}$spares]]
puts "spares: cells by master: [join [lmap {name number} [lsort -stride 2 $masters] {format "%s %d" $name $number}] {, }]"
puts [format "spares: %d cells in %d islands, %.2f%% of %d cells; worst distance from a row site to an island %.1f um, at (%.1f, %.1f)" \
  $spare_count [llength $spares] [expr {100.0 * $spare_count / $cells}] $cells $worst {*}$worst_site]
if {$worst > $reach} {
  error [format "spares: a row site lies %.1f um from the nearest island, over %.0f um" $worst $reach]
}
