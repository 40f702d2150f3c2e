# Pins from the table

# Place every signal pin at release 1.1's position
# The floorplan sources this file as FOOTPRINT_TCL, which keeps the flow's own pin placer out. With
# every pin placed here, the flow skips its placement without pins, which took 207 s of run full20c's
# 14 minutes of placement; the scan chains, once stitched after that placement, are now stitched after
# the global placement (flow/scan_stitch.tcl).
source [file join [file dirname [info script]] pins_table.tcl]
dict for {name row} $::pin_rows {
  lassign $row direction layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2.0}] [expr {($y_min + $y_max) / 2.0}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
}

# Check each shape against its row
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set moved {}
dict for {name row} $::pin_rows {
  lassign $row direction layer x_min y_min x_max y_max
  set bpins [[[ord::get_db_block] findBTerm $name] getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  set box [lindex $boxes 0]
  set placed [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[llength $bpins] != 1 || [llength $boxes] != 1 || $placed ne "$layer $x_min $y_min $x_max $y_max"} {
    lappend moved "$name at $placed"
  }
}
if {[llength $moved] > 0} {
  error "place_io: [llength $moved] pins off their rows: [lrange $moved 0 4]"
}
puts "place_io: [dict size $::pin_rows] pins at release 1.1's positions"
