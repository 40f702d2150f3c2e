# Output arrival against load

set session [expr {[info exists ::env(SWEEP_SESSION)] ? $::env(SWEEP_SESSION) : "driver"}]
set started [clock seconds]

proc progress {text} {
  puts [format "load sweep %s %s: %s (%d s)" $::corner $::session $text [expr {[clock seconds] - $::started}]]
  flush stdout
}

proc fail {text} {
  puts "load sweep $::corner $::session: FAIL, $text"
  flush stdout
  exit 1
}

# Read the settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "load sweep: FAIL, $name is not set"
    exit 1
  }
  return $default
}
set corner [setting SWEEP_CORNER]
set views [setting SWEEP_VIEWS]
set out [setting SWEEP_OUT]
set ports [setting SWEEP_PORTS {pred_data[0] scan_out[13]}]
set loads [setting SWEEP_LOADS {0 5 20}]
set flop [setting SWEEP_FLOP DFFHQNx1_ASAP7_75t_R]
set threads [setting SWEEP_THREADS 4]
set read_again [setting SWEEP_READ_AGAIN 1]

# Read the views' lists of Liberty files
proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
set cell_libraries [read_lines $views/work/cells_$corner.txt]
set macro_libraries [read_lines $views/work/macros_$corner.txt]
set parasitics $views/hermon_ccp_$corner.spef
file mkdir $out
sta::set_thread_count $threads

# Find the data pin's capacitance of the top-level session's register
# Every figure is taken at the sweep's load plus this pin, which the session hangs on each output.
proc register_pin_cap {} {
  set cell [sta::find_liberty_cell $::flop]
  if {$cell eq "NULL"} {
    fail "no cell $::flop in the standard cells of $::corner"
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "setup"} {
      return [sta::capacitance_sta_ui [[$arcs to] capacitance [sta::cmd_scene] max]]
    }
  }
  fail "$::flop has no setup arc"
}

# Time the block alone, as scripts/views_corner.tcl does
if {$session eq "block"} {
  foreach library [concat $cell_libraries $macro_libraries] {
    read_liberty $library
  }
  read_verilog $views/hermon_ccp.v
  link_design hermon_ccp
  read_spef $parasitics

  # Read the constraints without drivers and port delays
  set ::clock_tree_built 1
  set skipped {set_driving_cell set_input_delay set_output_delay}
  foreach command $skipped {
    rename ::$command ::sweep_kept_$command
    proc ::$command {args} {}
  }
  source $views/hermon_ccp_func.sdc
  foreach command $skipped {
    rename ::$command {}
    rename ::sweep_kept_$command ::$command
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  read_spef $parasitics
  report_worst_slack -min
  set pin_cap [register_pin_cap]
  progress "block read, [format %.3f $pin_cap] fF on the register's data pin"

  # Read the parasitics again after each load unless told not to
  # Without it the load is timed on the port net's reduced parasitics of the load before.
  set table [open $out/block.tsv w]
  foreach load $loads {
    set_load [expr {$load + $pin_cap}] [get_ports $ports]
    if {$read_again} {
      read_spef $parasitics
    }
    foreach port $ports {
      set pin [sta::get_port_pin [get_ports $port]]
      set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
      if {[llength $driver] != 1} {
        fail "the net of $port has [llength $driver] drivers"
      }
      set figures {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_max_fall} {
        lappend figures [format %.3f [get_property $pin $property]]
      }
      foreach property {arrival_min_rise arrival_min_fall} {
        lappend figures [format %.3f [get_property $driver $property]]
      }
      puts $table [join [list $port $load {*}$figures [get_full_name $driver]] "\t"]
    }
    progress "timed at $load fF"
  }
  close $table
  puts "load sweep $corner block: pin capacitance $pin_cap"
  exit 0
}

# Run the block's session, then the top-level session at each load
set executable [info nameofexecutable]
set script [file normalize [info script]]
set ::env(SWEEP_SESSION) block
if {[catch {exec $executable -no_init -no_splash -exit $script > $out/block.log 2>@1}]} {
  fail "the block's session failed, log $out/block.log"
}
unset ::env(SWEEP_SESSION)
set channel [open $out/block.log]
regexp {pin capacitance (\S+)} [read $channel] -> pin_cap
close $channel
progress "block timed at [join $loads {, }] fF beyond the register's [format %.3f $pin_cap] fF"

set top_script [file join [file dirname $script] top_session.tcl]
array set ::env [list TOP_CORNER $corner TOP_VIEWS $views TOP_LIBS $cell_libraries \
                   TOP_MACRO_LIBS $macro_libraries TOP_THREADS $threads TOP_LOAD_PORTS $ports TOP_FLOP $flop]
foreach load $loads {
  set ::env(TOP_LOAD) $load
  set ::env(TOP_OUT) $out/top_$load

  # Keep the session's figures when its check fails, since the sweep reads them either way
  catch {exec $executable -no_init -no_splash -exit $top_script > $out/top_$load.txt 2>@1}
  foreach run {model flat} {
    if {![file exists $out/top_$load/${run}_loads.tsv]} {
      fail "the top-level session at $load fF wrote no figures of its $run run, log $out/top_$load.txt"
    }
  }
  progress "top-level session at $load fF done, log $out/top_$load.txt"
}

# Read the figures of each way
# Each way gives {port load} -> {late rise, late fall, early rise, early fall, slew rise, slew fall}.
proc read_figures {file} {
  set figures {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    set fields [split $line "\t"]
    dict set figures [lrange $fields 0 1] [lrange $fields 2 end]
  }
  close $channel
  return $figures
}
set ways {block model top_model top_flat}
dict set figures block [read_figures $out/block.tsv]
foreach load $loads {
  foreach run {model flat} {
    dict for {key values} [read_figures $out/top_$load/${run}_loads.tsv] {
      dict set figures top_$run $key $values
    }
  }
}

# Read a table of the models at a load, extrapolated beyond its ends as a timer does
proc table_value {text port table load} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    fail "the model has no pin $port"
  }
  set text [string range $text $start end]
  regexp {capacitance : ([0-9.]+);} $text -> capacitance
  set pattern [format {%s\([^)]*\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);} $table]
  if {![regexp $pattern $text -> axis values]} {
    fail "the model has no $table table for $port"
  }
  set axis [split [string map {" " ""} $axis] ,]
  set values [split $values ,]
  set point [expr {$load + $capacitance}]
  set low 0
  while {$low < [llength $axis] - 2 && [lindex $axis $low+1] < $point} {
    incr low
  }
  set fraction [expr {($point - [lindex $axis $low]) / ([lindex $axis $low+1] - [lindex $axis $low])}]
  return [expr {[lindex $values $low] + $fraction * ([lindex $values $low+1] - [lindex $values $low])}]
}
foreach {timing file} [list late $views/hermon_ccp_$corner.lib early $views/hermon_ccp_${corner}_early.lib] {
  set channel [open $file]
  set text($timing) [read $channel]
  close $channel
}
foreach port $ports {
  foreach load $loads {
    set at [expr {$load + $pin_cap}]
    set values {}
    foreach {timing table} {late cell_rise late cell_fall early cell_rise early cell_fall late rise_transition late fall_transition} {
      lappend values [format %.3f [table_value $text($timing) $port $table $at]]
    }
    dict set figures model [list $port $load] $values
  }
}

# Print the table
set report [open $out/sweep.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "load sweep $corner: views $views, loads in fF beyond the top register's [format %.2f $pin_cap] fF data pin"
say "load sweep $corner: arrival late and early, and transition, at the block's output pin in ps"
say [format "%-13s %5s %4s | %-20s | %-20s | %-20s | %-20s" port load edge \
       "block's own timing" "model's table" "top, model run" "top, flat run"]
foreach port $ports {
  foreach load $loads {
    foreach edge {rise fall} offset {0 1} {
      set line [format "%-13s %5s %4s" $port $load $edge]
      foreach way $ways {
        set values [dict get $figures $way [list $port $load]]
        append line [format " | %6.1f %6.1f %6.1f" [lindex $values $offset] [lindex $values 2+$offset] [lindex $values 4+$offset]]
      }
      say $line
    }
  }
}

# Print the early arrival at the last cell's output and over the port wire
say "load sweep $corner: block's own timing, early arrival in ps at the last cell's output and at the pin"
say [format "%-13s %5s %-22s %8s %8s %8s %8s" port load "last cell" "cell" "pin" "cell" "pin"]
say [format "%-13s %5s %-22s %17s %17s" "" "" "" "rise" "fall"]
foreach port $ports {
  foreach load $loads {
    set values [dict get $figures block [list $port $load]]
    say [format "%-13s %5s %-22s %8.1f %8.1f %8.1f %8.1f" $port $load [lindex $values 8] \
           [lindex $values 6] [lindex $values 2] [lindex $values 7] [lindex $values 3]]
  }
}

# Print the session's model less flat slack at each swept output
say "load sweep $corner: top-level session, model less flat slack in ps"
say [format "%-13s %5s %8s %8s" port load hold setup]
foreach port $ports {
  foreach load $loads {
    set channel [open $out/top_$load/comparison.tsv]
    set differences {hold - setup -}
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] name direction check model_slack flat_slack difference
      if {$name eq $port} {
        dict set differences $check $difference
      }
    }
    close $channel
    say [format "%-13s %5s %8s %8s" $port $load [dict get $differences hold] [dict get $differences setup]]
  }
}

# Check that every arrival moves with the load
set failures {}
foreach way $ways {
  foreach port $ports {
    foreach quantity {"late rise" "late fall" "early rise" "early fall"} offset {0 1 2 3} {
      set previous ""
      foreach load $loads {
        set value [lindex [dict get $figures $way [list $port $load]] $offset]
        if {$previous ne "" && $value <= $previous} {
          lappend failures "$way: $quantity arrival of $port is $value ps at $load fF, not later than $previous ps at $previous_load fF"
        }
        set previous $value
        set previous_load $load
      }
    }
  }
}
foreach failure $failures {
  say "load sweep $corner: FAIL, $failure"
}
close $report
if {[llength $failures] > 0} {
  exit 1
}
puts "load sweep $corner: PASS, every arrival moves with the load (table $out/sweep.txt)"
