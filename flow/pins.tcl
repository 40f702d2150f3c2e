# Pins by edge

source [file join [file dirname [info script]] regions.tcl]

# Sort the ports by interface
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match sample_* $name]} {
    lappend north $name
  } elseif {[string match pred_* $name]} {
    lappend south $name
  } elseif {[$bterm getSigType] ni {POWER GROUND}} {
    lappend west $name
  }
}

# Sample stream on the north edge, above the load region
set load_west [expr {$core_west + $control_length}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $load_west $template_west] -pin_names $north

# Predictions on the south edge, below the template region, where the filter sits
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $template_west $template_east] -pin_names $south

# Descriptors, ring, clocks, resets and scan on the west edge
set_io_pin_constraint -region left:* -pin_names $west
puts "pins: [llength $north] north, [llength $south] south, [llength $west] west"
