# Pin table of the routed block

set database $::env(PIN_TABLE_ODB)
set out $::env(PIN_TABLE_DIR)
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}

# Name the edge that a shape touches
proc edge_of {box} {
  set die $::die
  set touched {}
  if {[$box xMin] <= [$die xMin]} { lappend touched west }
  if {[$box xMax] >= [$die xMax]} { lappend touched east }
  if {[$box yMin] <= [$die yMin]} { lappend touched south }
  if {[$box yMax] >= [$die yMax]} { lappend touched north }
  if {[llength $touched] == 0} {
    return inside
  }
  return [join $touched +]
}

# Write every pin shape
set csv [open $out/pins.csv w]
puts $csv "pin,direction,use,edge,layer,x_min,y_min,x_max,y_max"
set signals {}
set supplies [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [string tolower [$bterm getSigType]]
  set direction [string tolower [$bterm getIoType]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge [edge_of $box]
      puts $csv [join [list $name $direction $use $edge $layer [um [$box xMin]] [um [$box yMin]] \
        [um [$box xMax]] [um [$box yMax]]] ,]
      incr shapes
      if {$use in {power ground}} {
        dict lappend supplies $name [list $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      } elseif {$shapes == 1} {
        lappend signals [list $name $direction $layer $edge $box]
      }
    }
  }
  if {$shapes == 0} {
    puts "pin_table: FAIL, $name has no shape"
    exit 1
  }
}
close $csv

# Order the signal pins along each edge
# West pins are counted from the south-west corner, north and south pins from the west end.
set rows [dict create]
foreach signal $signals {
  lassign $signal name direction layer edge box
  if {$edge eq "west" || $edge eq "east"} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } elseif {$edge eq "north" || $edge eq "south"} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } else {
    puts "pin_table: FAIL, $name is not on an edge of the outline"
    exit 1
  }
  dict lappend rows $edge [list $position $name $direction $layer]
}

# Group the pins by interface
proc interface_of {name} {
  foreach prefix {sample_ desc_ pred_ ring_ scan_ clk_ rst_} {
    if {[string match $prefix* $name]} {
      return [string trimright $prefix _]
    }
  }
  return other
}

set rst [open $out/pins.rst w]
proc line {text} {
  puts $::rst $text
}
proc table {header rows} {
  set widths {}
  foreach column [lindex [concat [list $header] $rows] 0] {
    lappend widths 0
  }
  foreach row [concat [list $header] $rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  line $rule
  line [string trimright [join [lmap cell $header width $widths {format %-*s $width $cell}] "  "]]
  line $rule
  foreach row $rows {
    line [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
  }
  line $rule
  line ""
}

# Summarize each interface on its edge
set summary {}
foreach edge {north south west east} {
  if {![dict exists $rows $edge]} {
    continue
  }
  set groups [dict create]
  foreach row [dict get $rows $edge] {
    lassign $row position name direction layer
    dict lappend groups "[interface_of $name] $layer" $position
  }
  dict for {key positions} $groups {
    lassign $key interface layer
    set positions [lsort -real $positions]
    lappend summary [list $interface $edge $layer [llength $positions] \
      [um [lindex $positions 0]] [um [lindex $positions end]]]
  }
}
line "The die is ${width} x ${height} um. Positions are pin centres in um from the south-west corner,"
line "measured from the south along the west edge and from the west along the north and south edges."
line ""
table {interface edge layer pins from to} $summary

# List the pins of each edge in order
foreach edge {north south west east} {
  if {![dict exists $rows $edge]} {
    continue
  }
  set listed {}
  foreach row [lsort -real -index 0 [dict get $rows $edge]] {
    lassign $row position name direction layer
    lappend listed [list [um $position] $name $direction $layer]
  }
  line "[string totitle $edge] edge, [llength $listed] pins:"
  line ""
  table {position pin direction layer} $listed
}

# Summarize the supply straps
set straps {}
dict for {name shapes} $supplies {
  set full {}
  foreach shape $shapes {
    lassign $shape layer x_min x_max y_min y_max
    if {$y_min <= [$die yMin] && $y_max >= [$die yMax]} {
      lappend full [list [expr {($x_min + $x_max) / 2.0}] [expr {$x_max - $x_min}] $layer]
    }
  }
  set full [lsort -real -index 0 [lsort -unique $full]]
  set pitch -
  if {[llength $full] > 1} {
    set pitch [um [expr {([lindex $full end 0] - [lindex $full 0 0]) / ([llength $full] - 1)}]]
  }
  lappend straps [list $name [lindex $full 0 2] [llength $full] [um [lindex $full 0 1]] \
    [um [lindex $full 0 0]] [um [lindex $full end 0]] $pitch]
}
line "Supply pins, straps that run the full height of the outline:"
line ""
table {net layer straps width first last pitch} $straps
close $rst
puts "pin_table: [llength $signals] signal pins and [dict size $supplies] supply nets written to $out"
