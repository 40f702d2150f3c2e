# Port paths' setup and hold on the placed design, ideal clocks

# Run inside the flow (make run RUN_SCRIPT=...) on PORT_PATHS_ODB, with its SDC PORT_PATHS_SDC;
# writes PORT_PATHS_OUT (tab separated) and prints the worst of each port class at each corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PORT_PATHS_ODB) $::env(PORT_PATHS_SDC)
estimate_parasitics -placement

# Name each port's class by its bus
proc port_class {name direction} {
  regsub {\[.*$} $name {} bus
  return "$direction $bus"
}

# Time every signal port at both corners
set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk_core clk_ring} || $direction ni {input output}} {
    continue
  }
  foreach scene {slow fast} {
    foreach check {max min} {
      if {$direction eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay $check -scenes $scene] 0]
      } else {
        set path [lindex [find_timing_paths -to $port -path_delay $check -scenes $scene] 0]
      }
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      lappend rows [list $name [port_class $name $direction] $scene [expr {$check eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}

# Write the table and the worst of each class
set channel [open $::env(PORT_PATHS_OUT) w]
puts $channel "# port\tclass\tcorner\tcheck\tslack_ps"
set worst [dict create]
foreach row $rows {
  puts $channel [join $row "\t"]
  lassign $row name class scene check slack
  if {$slack eq "none"} {
    continue
  }
  set key [list $class $scene $check]
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $name]
  }
}
close $channel
foreach key [lsort [dict keys $worst]] {
  lassign $key class scene check
  lassign [dict get $worst $key] slack name
  puts [format "port paths: %-22s %-5s %-5s %8.1f ps  %s" $class $scene $check $slack $name]
}
puts "port paths: table in $::env(PORT_PATHS_OUT)"
