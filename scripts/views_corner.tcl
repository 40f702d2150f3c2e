# Hand-off views of one corner

set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set started [clock seconds]
proc progress {text} {
  puts [format "views %s: %s (%d s)" $::corner $text [expr {[clock seconds] - $::started}]]
}
proc fail {text} {
  puts "views $::corner: FAIL, $text"
  exit 1
}

# Pick the corner's Liberty
# The platform names its lists by role: WC for SS, TC for TT and BC for FF. The macros have only
# their typical view, which every corner reads.
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
  fail "unknown corner '$corner', expected one of [dict keys $lists]"
}
set libraries [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)]

# List them for the top-level session
file mkdir $views/work
foreach {name files} [list cells $::env([dict get $lists $corner]) macros $::env(ADDITIONAL_LIBS)] {
  set channel [open $views/work/${name}_$corner.txt w]
  puts $channel [join $files \n]
  close $channel
}

# Load the routed database with this corner alone
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
progress "[llength $libraries] Liberty files and the routed database read"

# Extract the routed wires
# The database keeps the cut layers' resistances that the flow set, which are the kit's.
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    lappend cuts "[$layer getName] [$layer getResistance]"
  }
}
puts "views $corner: via resistances (ohm) [join [lmap cut $cuts {format {%s %.1f} {*}$cut}] {, }]"
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set spef $views/hermon_ccp_$corner.spef
write_spef $spef
read_spef $spef
progress "parasitics extracted and written to $spef"

# Read the functional constraints without drivers and port delays
# write_timing_model counts an input's driving cell into each of its arcs, the clock port's too,
# so the top would count its own driver twice. The port delays are left out as well: the model
# sets its own, and the port table below measures from a delay of 0 at each port.
set ::clock_tree_built 1
set skipped {set_driving_cell set_input_delay set_output_delay}
foreach command $skipped {
  rename ::$command ::views_kept_$command
  proc ::$command {args} {}
}
source $::env(CONSTRAINTS_DIR)/func.sdc
foreach command $skipped {
  rename ::$command {}
  rename ::views_kept_$command ::$command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Read the parasitics again
# A load changed after the timer has updated is timed with the load before it until the parasitics
# are read again, since the port net's reduced parasitics keep the old load (scan_out[13] of
# release 2.1 at SS reads 617.0 ps early at 0, 5 and 20 fF, against 593.1, 617.0 and 687.7 ps
# with the parasitics read after each load). The SDC sets its loads before its first timing query,
# so they were timed right; reading again keeps it so if that order changes.
read_spef $spef
report_worst_slack -max
report_worst_slack -min
progress "func.sdc read without [join $skipped {, }]"

# Write the model's table
# The installed write_timing_model leaves the derates out and writes one arc per output, its latest
# change. scripts/derate_model.py moves its arcs to the figures measured below under the derates,
# and writes the early library beside it.
set model $views/work/hermon_ccp_${corner}_nominal.lib
write_timing_model -library_name hermon_ccp_$corner -cell_name hermon_ccp $model
progress "timing model table written to $model"

# Write the abstract once, in the session that is asked for it
# Its obstruction stops short of the outline and covers the pins, so scripts/abstract_lef.py
# writes the one that is handed off.
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
  progress "abstract written to $::env(VIEWS_ABSTRACT)"
}

# Measure the block's own timing at its ports
# The figures follow the model's definitions, so that scripts/compare_views.py can hold each arc
# to them. Setup is the data arrival less the capture clock's latency plus the setup time, and hold
# the latency less the arrival plus the hold time, with the port switching at the clock port's edge.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports && [get_property $port direction] eq "input"} {
    lappend inputs $port
  }
}
set table [open $views/work/ports_$corner.tsv w]
puts $table "# kind\tport\tclock\tquantity\tedge\tcondition\tps"
proc row {args} {
  puts $::table [join $args "\t"]
}
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

# Setup and hold of each input against each clock, at the input transition given
proc measure_inputs {condition {transition 0}} {
  set_input_transition $transition $::inputs
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $::inputs
    foreach port $::inputs {
      foreach edge {rise fall} {
        foreach {side quantity} {max setup min hold} {
          set worst ""
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} {
              continue
            }
            set data [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {$side eq "max"} {
              set value [expr {$data - $latency + [$end margin]}]
            } else {
              set value [expr {$latency - $data + [$end margin]}]
            }
            if {$worst eq "" || $value > [lindex $worst 0]} {
              set worst [list $value $latency]
            }
          }
          if {$worst eq ""} {
            continue
          }
          if {$transition == 0} {
            row input [get_full_name $port] $name $quantity $edge $condition [ps [lindex $worst 0]]
            set timing [dict get {setup early hold late} $quantity]
            row register [get_full_name $port] $name $timing $edge $condition [ps [lindex $worst 1]]
          } else {
            row input [get_full_name $port] $name $quantity $edge $condition/$transition [ps [lindex $worst 0]]
          }
        }
      }
    }
    unset_input_delay -clock $clock $::inputs
  }
  set_input_transition 0 $::inputs
}

# Clock-to-output of each output, and the latency of the register that launches it
proc measure_outputs {condition} {
  set clocked [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      foreach {side timing} {max late min early} {
        foreach end [find_timing_paths -to $port -path_delay $side] {
          if {[$end is_path_delay] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} {
            continue
          }
          set launch [[[$end path] start_path] pin]
          set clock_pin ""
          foreach pin [get_pins -of_objects [$launch instance]] {
            if {[get_property $pin is_register_clock]} {
              set clock_pin $pin
            }
          }
          if {$clock_pin eq ""} {
            fail "output [get_full_name $port] starts at [get_full_name $launch], not at a register"
          }
          row register [get_full_name $port] $name $timing rise $condition \
            [get_property $clock_pin arrival_${side}_rise]
          dict set clocked [get_full_name $port] $name
        }
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }

  # Read the arrivals under the constraints' load
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $clocked $name]} {
      fail "no register on [join [lmap clock [all_clocks] {get_name $clock}] { or }] launches output $name"
    }
    set clock [dict get $clocked $name]
    dict set ::output_clocks $name $clock
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      row output $name $clock late $edge $condition [get_property $pin arrival_max_$edge]
      row output $name $clock early $edge $condition [get_property $pin arrival_min_$edge]
      row slew $name $clock late $edge $condition [get_property $pin slew_max_$edge]
      row slew $name $clock early $edge $condition [get_property $pin slew_min_$edge]
    }
    row load $name $clock capacitance - $condition \
      [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
  }
}

# Arrival and transition of each output over its load
# The model's table is written from these figures, since the port wire between the last cell and
# the pin makes the pin's arrival move far more with load than the last cell's own table (release
# 2.1, scan_out[13] at SS: 5.3 ps/fF at the pin, 0.45 ps/fF in write_timing_model's table). Every
# load is read with the parasitics read again, then each port's own load is restored.
proc measure_loads {condition loads} {
  set outputs [all_outputs]
  set kept [lmap port $outputs {sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]}]
  foreach load $loads {
    set_load $load $outputs
    read_spef $::spef
    foreach port $outputs {
      set name [get_full_name $port]
      set clock [dict get $::output_clocks $name]
      set pin [sta::get_port_pin $port]
      foreach edge {rise fall} {
        row output $name $clock late $edge $condition/$load [get_property $pin arrival_max_$edge]
        row output $name $clock early $edge $condition/$load [get_property $pin arrival_min_$edge]
        row slew $name $clock late $edge $condition/$load [get_property $pin slew_max_$edge]
        row slew $name $clock early $edge $condition/$load [get_property $pin slew_min_$edge]
      }
    }
    progress "outputs timed at $load fF"
  }
  foreach port $outputs load $kept {
    set_load $load $port
  }
  read_spef $::spef
}

# Insertion of each clock at the register clock pins, macros included
proc measure_clocks {condition} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    foreach edge {rise fall} {
      set offset [sta::time_sta_ui [$clock time $edge]]
      set early {}
      set late {}
      set middle {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set minimum [get_property $pin arrival_min_$edge]
        set maximum [get_property $pin arrival_max_$edge]
        if {![string is double -strict $minimum] || ![string is double -strict $maximum]} {
          fail "no $edge clock arrival at [get_full_name $pin]"
        }
        lappend early [expr {$minimum - $offset}]
        lappend late [expr {$maximum - $offset}]

        # Leave the macros out of the mean, as the port budgets do
        if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          lappend middle [expr {($minimum + $maximum) / 2.0 - $offset}]
        }
      }
      if {[llength $early] == 0} {
        fail "$name reaches no register"
      }
      row clock $port $name min $edge $condition [format %.3f [tcl::mathfunc::min {*}$early]]
      row clock $port $name max $edge $condition [format %.3f [tcl::mathfunc::max {*}$late]]
      row clock $port $name mean $edge $condition \
        [format %.3f [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]]
      row clock $port $name registers $edge $condition [llength $early]
    }
  }
}

# Measure under the sign-off derates, then without them as write_timing_model writes its table
# Timing is brought up to date before any property is read, since OpenSTA crashes on a pin's
# arrival read from a graph that write_timing_model left stale. Under the derates the inputs are
# also measured at several transitions (ps), since a real driver's edge slows the block's first
# cell, and the outputs at several loads (fF).
set input_transitions {20 50 100 200}
set output_loads {0 2 5 10 20 50}
foreach condition {signoff nominal} {
  if {$condition eq "nominal"} {
    unset_timing_derate
  }
  report_worst_slack -max
  report_worst_slack -min
  measure_clocks $condition
  measure_outputs $condition
  measure_inputs $condition
  if {$condition eq "signoff"} {
    foreach transition $input_transitions {
      measure_inputs $condition $transition
    }
    measure_loads $condition $output_loads
  }
  progress "port timing measured ($condition)"
}
close $table

# Check that every file is there
set written [list $spef $model $views/work/ports_$corner.tsv]
if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) ne ""} {
  lappend written $::env(VIEWS_ABSTRACT)
}
foreach file $written {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file was not written"
  }
}
progress "done"
