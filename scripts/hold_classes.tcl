# Hold buffer classes of a run

# Read the settings
# HOLD_STAGE final times the final layout on the sign-off extraction, and tree times the tree stage's
# database at the endpoints that the final stage listed in HOLD_OUT: on placement estimates with clock
# wires on M5 (release 2.0's tree stage), or with HOLD_TREE_WIRES=global on global routes (release
# 2.1's tree stage, flow/post_cts.tcl).
set run $::env(HOLD_RUN)
set stage $::env(HOLD_STAGE)
set out $::env(HOLD_OUT)
set tree_wires [expr {[info exists ::env(HOLD_TREE_WIRES)] ? $::env(HOLD_TREE_WIRES) : "placement"}]
if {$tree_wires ni {placement global}} {
  error "hold_classes: HOLD_TREE_WIRES is $tree_wires, not placement or global"
}
if {$stage ni {final tree}} {
  error "hold_classes: HOLD_STAGE is $stage, not final or tree"
}
set results $run/flow/results/asap7/hermon_ccp/base
set platform $run/platform/asap7_m7
set repository [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out
set hold_pattern {^(hold|eco_hold_|mend_hold_)[0-9]+$}
proc progress {text} {
  puts "hold_classes ($::stage): $text"
}

# Silence the kit's library warnings
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

# Read the flow's libraries at both corners
# These are the flow's slow and fast files: the kit's SS and FF models of the three threshold
# flavours, and the macros' only (typical) views at both corners.
define_corners slow fast
set families {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {L R SL} {
    dict for {family version} $families {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${tag}_nldm_$version
    }
  }
  foreach macro {fakeram_256x64 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
progress "libraries read"

# Load the database and its wires
# The SDC counts the port delays from the registers' mean clock arrival, so the wires come first.
# The tree stage estimated its clock wires on M5 and the signal wires with the platform's values.
if {$stage eq "final"} {
  read_db $results/6_final.odb
  set spef $run/signoff/hermon_ccp/parasitics/SS.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  read_db $results/4_cts.odb
  source $platform/setRC.tcl
  if {$tree_wires eq "global"} {
    # Route with the flow's layers (flow/config.mk) and its adjustment (the platform's fastroute.tcl)
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -signal M2-M7 -clock M4-M7
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
set block [ord::get_db_block]
progress "database read"

# Read the functional constraints
set ::clock_tree_built 1
source $repository/constraints/func.sdc
set_propagated_clock [all_clocks]

# Estimate the wires again
# A load changed after the timer has updated is not timed until the parasitics are read again.
if {$stage eq "tree"} {
  estimate_parasitics [expr {$tree_wires eq "global" ? "-global_routing" : "-placement"}]
}
foreach corner {slow fast} {
  progress [format "%s: hold WNS %.1f ps, setup WNS %.1f ps" $corner \
    [sta::worst_slack -min -scene $corner] [sta::worst_slack -max -scene $corner]]
}

# Find the cell that starts a clock net's group
# The walk goes back through buffers and inverters to the first other cell (a clock gate clone), to a
# buffer that starts a group (clk_free_*, clkbuf_macro_*) or to the clock port: clk_ring's registers
# reach their port, and the clock gates' own inputs reach clk_core's trunk.
set net_groups [dict create]
proc net_group {net} {
  set name [$net getName]
  if {[dict exists $::net_groups $name]} {
    return [dict get $::net_groups $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    set bterm [lindex [$net getBTerms] 0]
    set port [expr {$bterm eq "" ? "undriven" : [$bterm getName]}]
    set group [list $port [expr {$port eq "clk_ring" ? "ring" : "trunk"}]]
  } else {
    set cell [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match clk_free_* $cell]} {
      set group [list $cell free]
    } elseif {[string match clkbuf_macro_* $cell]} {
      set group [list $cell macro]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set group [net_group [[$driver findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set group [list $cell gated]
    } else {
      set group [list $cell other]
    }
  }
  dict set ::net_groups $name $group
  return $group
}

# Measure the clock arrivals
# The arrival is sign-off's own measure: the mean of the early and the late rising arrival at each
# corner. The sinks are the register and macro clock pins. Each group's input (a clock gate clone's
# CLK, the A of a clk_free_* or clkbuf_macro_* buffer) splits a sink's arrival into trunk and group.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set group_inputs [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [regexp {clk$} $pin_name]} {
        dict set sinks $name/$pin_name [get_pins $name/$pin_name]
      }
    }
  } elseif {[string match ICG* [$master getName]]} {
    dict set group_inputs $name/CLK [list $name gated]
  } elseif {[string match clk_free_* $name]} {
    dict set group_inputs $name/A [list $name free]
  } elseif {[string match clkbuf_macro_* $name]} {
    dict set group_inputs $name/A [list $name macro]
  }
}
proc arrival_line {name sink group kind} {
  set lines {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise] {
    lappend lines [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $clock $sink $group $kind \
      [expr {[dict get $corners slow] * 1e12}] [expr {[dict get $corners fast] * 1e12}]]
  }
  return [join $lines \n]
}
set clock_pin_of [dict create]
set arrival_file [open $out/arrivals_$stage.tsv w]
puts $arrival_file "# pin\tclock\tsink\tgroup\tkind\tslow_ps\tfast_ps"
dict for {clock pin} [array get ::clock_arrival::chosen] {
  puts $arrival_file "# reference\t[lindex [split $clock ,] 0]\t[get_full_name $pin]"
}
dict for {name pin} $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  dict lappend clock_pin_of [$inst getName] $name
  lassign [net_group [$iterm getNet]] group kind
  set sink [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
  puts $arrival_file [arrival_line $name $sink $group $kind]
}
dict for {name group} $group_inputs {
  puts $arrival_file [arrival_line $name group_input {*}$group]
}
close $arrival_file
progress "[dict size $sinks] clock sinks and [dict size $group_inputs] group inputs measured, written to\
  $out/arrivals_$stage.tsv"

# Take the worst hold path of each endpoint at a corner
# Each path is kept as its startpoint, launch and capture clock pins, slack, and the hold buffers on it
# with their delay: the arrival at the next cell's input less that at the buffer's input, so the
# buffer's cell and its output wire.
proc worst_hold {pins corner} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $found $endpoint] && [dict get $found $endpoint slack] <= $slack} {
      continue
    }
    set start [get_property $path startpoint]
    set start_name [get_full_name $start]
    if {[$start is_top_level_port]} {
      set start_kind port
      set launch ""
      foreach {key reference} [array get ::clock_arrival::chosen] {
        if {[lindex [split $key ,] 0] eq [get_name [get_property $path startpoint_clock]]} {
          set launch [get_full_name $reference]
        }
      }
    } else {
      set inst [sta::sta_to_db_inst [$start instance]]
      set start_kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      set launch ""
      if {[dict exists $::clock_pin_of [$inst getName]]} {
        set launch [lsearch -inline -not -glob [dict get $::clock_pin_of [$inst getName]] */wclk]
      }
    }
    set capture ""
    if {[$path target_clk_path] ne "NULL"} {
      set capture [get_full_name [[$path target_clk_path] pin]]
    }
    set points [get_property $path points]
    set delay 0.0
    set buffers {}
    for {set index 0} {$index + 2 < [llength $points]} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_full_name [$pin instance]]
      if {[regexp $::hold_pattern $cell]} {
        lappend buffers $cell
        set delay [expr {$delay + [get_property [lindex $points [expr {$index + 2}]] arrival] \
                           - [get_property [lindex $points $index] arrival]}]
      }
    }
    dict set found $endpoint [dict create slack $slack start $start_name start_kind $start_kind \
      launch $launch capture $capture delay $delay buffers $buffers]
  }
  return $found
}

# Time the final run's endpoints at the tree stage, and stop
if {$stage eq "tree"} {
  set endpoint_file [open $out/endpoints_final.tsv r]
  set pins {}
  foreach line [split [read $endpoint_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line \t] 0]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
  close $endpoint_file
  set corners [dict create slow [worst_hold $pins slow] fast [worst_hold $pins fast]]
  set tree_file [open $out/endpoints_tree.tsv w]
  puts $tree_file "# endpoint\tslack_fast\thold_delay_fast\tslack_slow\thold_delay_slow"
  foreach pin $pins {
    set name [get_full_name $pin]
    set fields [list $name]
    foreach corner {fast slow} {
      if {[dict exists $corners $corner $name]} {
        lappend fields [format %.2f [dict get $corners $corner $name slack]] \
          [format %.2f [dict get $corners $corner $name delay]]
      } else {
        lappend fields - -
      }
    }
    puts $tree_file [join $fields \t]
  }
  close $tree_file
  progress "[llength $pins] endpoints timed, written to $out/endpoints_tree.tsv"
  exit
}

# Count the hold buffers of each stage's database
proc hold_names {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set names {}
  foreach inst [[[$database getChip] getBlock] getInsts] {
    if {[regexp $::hold_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  odb::dbDatabase_destroy $database
  return $names
}
set stage_names [dict create]
foreach database {4_cts 5_3_fillcell 5_4_eco} {
  dict set stage_names $database [hold_names $results/$database.odb]
}
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend buffers [$inst getName]
  }
}
dict set stage_names 6_final $buffers
set stage_file [open $out/stages.tsv w]
puts $stage_file "# database\tname\tcount"
dict for {database names} $stage_names {
  set counts [dict create hold 0 eco_hold_ 0 mend_hold_ 0]
  foreach name $names {
    regexp $hold_pattern $name -> prefix
    dict incr counts $prefix
  }
  dict for {prefix count} $counts {
    puts $stage_file "$database\t${prefix}N\t$count"
  }
}
close $stage_file

# Tell the tree's buffers from the ECO's
# The ECO's repair names its buffers hold<N> as the tree stage's does, so a hold<N> cell that the
# tree stage's database lacks is the ECO's.
set tree_stage [dict create]
foreach name [dict get $stage_names 4_cts] {
  dict set tree_stage $name 1
}
proc origin {name} {
  if {[string match mend_hold_* $name]} {
    return mend
  }
  if {[string match eco_hold_* $name] || ![dict exists $::tree_stage $name]} {
    return eco
  }
  return tree
}
progress "[llength $buffers] hold buffers in the final database"

# Follow each buffer's output to the endpoints that it feeds
set buffer_ends [dict create]
set endpoint_objects [dict create]
foreach name $buffers {
  set ends {}
  foreach pin [get_fanout -from [get_pins $name/Y] -flat -endpoints_only] {
    set end_name [get_full_name $pin]
    lappend ends $end_name
    dict set endpoint_objects $end_name $pin
  }
  dict set buffer_ends $name $ends
}
progress "[dict size $endpoint_objects] endpoints behind the hold buffers"

# Time every endpoint at both corners
set pins [dict values $endpoint_objects]
set corners [dict create fast [worst_hold $pins fast] slow [worst_hold $pins slow]]

# Class each endpoint by its worst path at the fast corner
proc clock_group {pin_name} {
  if {$pin_name eq ""} {
    return {- -}
  }
  return [net_group [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]]
}
set feeding [dict create]
dict for {name ends} $buffer_ends {
  foreach end_name $ends {
    dict incr feeding $end_name
  }
}
proc name_list {names} {
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}
set endpoint_class [dict create]
set endpoint_file [open $out/endpoints_final.tsv w]
puts $endpoint_file [join {"# endpoint" class start launch launch_group launch_kind capture capture_group \
  capture_kind slack_fast hold_delay_fast hold_buffers_fast path_buffers_fast slack_slow hold_delay_slow \
  hold_buffers_slow path_buffers_slow feeding} \t]
proc path_fields {path} {
  return [list [format %.2f [dict get $path slack]] [format %.2f [dict get $path delay]] \
    [llength [dict get $path buffers]] [name_list [dict get $path buffers]]]
}
dict for {name pin} $endpoint_objects {
  if {![dict exists $corners fast $name]} {
    set class untimed
    puts $endpoint_file [join [concat $name $class [lrepeat 15 -] [dict get $feeding $name]] \t]
    dict set endpoint_class $name [list $class 1e9]
    continue
  }
  set fast [dict get $corners fast $name]
  lassign [clock_group [dict get $fast launch]] launch_group launch_kind
  lassign [clock_group [dict get $fast capture]] capture_group capture_kind
  if {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SI"} {
    set class scan_shift
  } elseif {[dict get $fast start_kind] eq "port"} {
    set class input_port
  } elseif {[dict get $fast start_kind] eq "macro"} {
    set class macro_output
  } elseif {[$pin is_top_level_port]} {
    set class output_port
  } elseif {$launch_group eq $capture_group} {
    set class inside_group
  } elseif {[lsort [list $launch_kind $capture_kind]] eq {free gated}} {
    set class gated_free
  } else {
    set class across_groups
  }
  dict set endpoint_class $name [list $class [dict get $fast slack] [dict get $fast buffers]]
  set fields [list $name $class [dict get $fast start] [dict get $fast launch] $launch_group $launch_kind \
    [dict get $fast capture] $capture_group $capture_kind {*}[path_fields $fast]]
  if {[dict exists $corners slow $name]} {
    lappend fields {*}[path_fields [dict get $corners slow $name]]
  } else {
    lappend fields - - - -
  }
  lappend fields [dict get $feeding $name]
  puts $endpoint_file [join $fields \t]
}
close $endpoint_file
progress "endpoints written to $out/endpoints_final.tsv"

# Class each buffer by its worst endpoint
# The functional constraints hold scan_en at 0, so a buffer on its way to the scan enables feeds no
# timed endpoint; the walk back to the port finds it.
set buffer_file [open $out/buffers.tsv w]
puts $buffer_file "# buffer\torigin\tmaster\tendpoints\tworst_endpoint\tclass\ton_worst_path"
foreach name $buffers {
  set worst ""
  set worst_slack 1e12
  set on_path 0
  foreach end_name [dict get $buffer_ends $name] {
    lassign [dict get $endpoint_class $end_name] class slack path_buffers
    if {$name in $path_buffers} {
      set on_path 1
    }
    if {$slack < $worst_slack} {
      set worst $end_name
      set worst_slack $slack
    }
  }
  if {$worst ne ""} {
    set class [lindex [dict get $endpoint_class $worst] 0]
  } elseif {[lindex [net_group [[[$block findInst $name] findITerm A] getNet]] 0] eq "scan_en"} {
    set class scan_enable
  } else {
    set class no_endpoint
  }
  set master [[[$block findInst $name] getMaster] getName]
  puts $buffer_file [join [list $name [origin $name] $master [llength [dict get $buffer_ends $name]] \
    [expr {$worst eq "" ? "-" : $worst}] $class $on_path] \t]
}
close $buffer_file
progress "buffers written to $out/buffers.tsv"
