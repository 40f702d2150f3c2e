# Block timing models at the top level

set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "(no corner)"}]
set session [expr {[info exists ::env(TOP_SESSION)] ? $::env(TOP_SESSION) : "driver"}]
set started [clock seconds]

proc progress {text} {
  set name [expr {$::session eq "driver" ? "" : " $::session"}]
  puts [format "top %s%s: %s (%d s)" $::corner $name $text [expr {[clock seconds] - $::started}]]
  flush stdout
}

proc fail {text} {
  set name [expr {$::session eq "driver" ? "" : " $::session"}]
  puts "top $::corner$name: FAIL, $text"
  flush stdout
  exit 1
}

# Run in OpenSTA alone
# OpenROAD links a Verilog netlist only on a technology LEF, which neither session reads.
if {[info commands ::ord::get_db] ne ""} {
  fail "run this script with sta, not openroad"
}

# Read the settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}
setting TOP_CORNER
set views [setting TOP_VIEWS]
set out [setting TOP_OUT]
set late_model [setting TOP_LATE $views/hermon_ccp_$corner.lib]
set early_model [setting TOP_EARLY $views/hermon_ccp_${corner}_early.lib]
set cell_libraries [setting TOP_LIBS]
set macro_libraries [setting TOP_MACRO_LIBS]
set constraints [setting TOP_SDC $views/hermon_ccp_func.sdc]
set netlist [setting TOP_NETLIST $views/hermon_ccp.v]
set parasitics [setting TOP_SPEF $views/hermon_ccp_$corner.spef]
set flop [setting TOP_FLOP DFFHQNx1_ASAP7_75t_R]
set threads [setting TOP_THREADS 4]
set limit_ps 2.0

# Take an extra top load on some block outputs, in fF
set extra_load [expr {[info exists ::env(TOP_LOAD)] ? $::env(TOP_LOAD) : 0}]
set loaded_ports [expr {[info exists ::env(TOP_LOAD_PORTS)] ? $::env(TOP_LOAD_PORTS) : ""}]
if {![string is double -strict $extra_load] || $extra_load < 0} {
  fail "TOP_LOAD '$extra_load' is not a load in fF"
}
foreach file [concat $late_model $early_model $cell_libraries $macro_libraries $constraints $netlist $parasitics] {
  if {![file readable $file]} {
    fail "$file is not readable"
  }
}
file mkdir $out

# Read the block's constraints as data
# A safe interpreter records each constraint command with its object queries as lists, so that
# every object can be placed at the top or inside the block.
proc read_constraints {file} {
  set parser [interp create -safe]
  $parser eval {
    set records {}
    proc unknown {command args} {
      if {[string match set_* $command] || [string match create_* $command]} {
        lappend ::records [linsert $args 0 $command]
        return ""
      }
      return [linsert $args 0 $command]
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  $parser eval $text
  set records [$parser eval {set records}]
  interp delete $parser
  return $records
}
set records [read_constraints $constraints]

# Find a queried object at the top or inside the block
proc resolve {query place} {
  set words [lassign $query command]
  set names [concat {*}$words]
  switch -- $command {
    get_ports {
      if {$place eq "block"} {
        return [get_pins [lmap name $names {string cat u_block/ $name}]]
      }
      return [get_ports $names]
    }
    get_clocks {
      return [get_clocks $names]
    }
    all_clocks {
      return [all_clocks]
    }
    get_lib_cells {
      return [get_lib_cells -quiet $names]
    }
  }
  fail "no rule places the query '$query' of [file tail $::constraints]"
}

# Replay a record with its objects placed
# A path from or to a block port now starts or ends at a top register, so it passes through the pin.
proc replay {record place} {
  set command [lindex $record 0]
  set words {}
  set arguments [lrange $record 1 end]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through}} {
      set query [lindex $arguments [incr index]]
      if {$place eq "block" && [lindex $query 0] eq "get_ports"} {
        set word -through
      }
      lappend words $word [resolve $query $place]
    } elseif {[llength $word] > 1 || [string match get_* $word] || [string match all_* $word]} {
      lappend words [resolve $word $place]
    } else {
      lappend words $word
    }
  }

  # Call the command as a list, since OpenSTA's exception commands parse the calling line with
  # lindex to find the SDC line, which fails on a line with {*}
  uplevel #0 [linsert $words 0 $command]
}

# Name the clocks and the static ports of the constraints
set clocks {}
set case_ports {}
foreach record $records {
  set command [lindex $record 0]
  if {$command eq "create_clock"} {
    set port [concat {*}[lrange [lindex $record end] 1 end]]
    dict set clocks $port [lindex $record [lsearch $record -name]+1]
  } elseif {$command eq "set_case_analysis"} {
    foreach port [concat {*}[lrange [lindex $record end] 1 end]] {
      dict set case_ports $port [lindex $record 1]
    }
  }
}
if {[dict size $clocks] == 0} {
  fail "[file tail $constraints] creates no clock"
}

# Time the top with the block's clocks, uncertainties and static ports
proc constrain_top {} {
  foreach record $::records {
    if {[lindex $record 0] in {create_clock set_clock_uncertainty set_case_analysis}} {
      replay $record top
    }
  }
  set_propagated_clock [all_clocks]
  set periods [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [sta::time_sta_ui [$clock period]]}]
  progress "clocks [join $periods {, }] created and propagated"
}

# Find the worst slack of each block port in both checks
# Each top register serves one block port, so its paths are exactly that port's.
proc measure_ports {file} {
  set table [open $file w]
  puts $table "# port\tdirection\tclock\tcheck\tslack_ps\tstartpoint\tendpoint"
  set rows {}
  foreach {port direction clock register} $::ports {
    if {$direction eq "input"} {
      set selection [list -from [get_pins $register/$::flop_clock]]
    } else {
      set selection [list -to [get_pins $register/$::flop_data]]
    }
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach end [find_timing_paths {*}$selection -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set path [$end path]
          set worst [list $slack [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
        }
      }
      if {$worst eq ""} {
        set worst {none - -}
      } else {
        lset worst 0 [format %.3f [lindex $worst 0]]
      }
      puts $table [join [list $port $direction $clock $check {*}$worst] "\t"]
      lappend rows [list $port $direction $check {*}$worst]
    }
  }
  close $table
  return $rows
}

# Print the worst hold path of a port in full
proc report_hold {port direction register} {
  if {$direction eq "input"} {
    set selection [list -from [get_pins $register/$::flop_clock]]
  } else {
    set selection [list -to [get_pins $register/$::flop_data]]
  }
  report_checks {*}$selection -path_delay min -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2
}

# Write the arrival and transition at the top register of each loaded output
proc measure_loads {file} {
  set table [open $file w]
  puts $table "# port\tload_ff\tlate_rise_ps\tlate_fall_ps\tearly_rise_ps\tearly_fall_ps\tslew_rise_ps\tslew_fall_ps"
  foreach port $::loaded_ports {
    set register [lindex $::ports [lsearch -exact $::ports $port]+3]
    set pin [get_pins $register/$::flop_data]
    set figures {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall slew_max_rise slew_max_fall} {
      lappend figures [format %.3f [get_property $pin $property]]
    }
    puts $table [join [list $port $::extra_load {*}$figures] "\t"]
  }
  close $table
}

# Read the table of block ports that the model session wrote
proc read_ports {file} {
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lappend ports {*}[split $line "\t"]
  }
  close $channel
  return $ports
}

# Find the data, clock and output pins of the top register
proc flop_pins {name} {
  set cell [sta::find_liberty_cell $name]
  if {$cell eq "NULL"} {
    fail "no cell $name in the standard cells of $::corner"
  }
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "setup"} {
      set ::flop_clock [[$arcs from] name]
      set ::flop_data [[$arcs to] name]
    } elseif {[$arcs role] eq "Reg Clk to Q"} {
      set ::flop_output [[$arcs to] name]
    }
  }
}

sta::set_thread_count $threads

switch -- $session {
  model {
    # Read the corner's cells and the late and early models
    foreach library $cell_libraries {
      read_liberty $library
    }
    read_liberty -max $late_model
    read_liberty -min $early_model
    progress "[llength $cell_libraries] cell libraries, late model $late_model, early model $early_model read"
    flop_pins $flop

    # Check that the two models hold the same arcs
    # OpenSTA takes each early arc by its position in the late cell, so both must list the same arcs.
    set arc_lists {}
    set libraries [sta::liberty_library_iterator]
    while {[$libraries has_next]} {
      set library [$libraries next]
      set cell [$library find_liberty_cell hermon_ccp]
      if {$cell eq "NULL"} continue
      set arcs {}
      foreach set [$cell timing_arc_sets] {
        set from [$set from]
        lappend arcs [list [expr {$from eq "NULL" ? "" : [$from name]}] [[$set to] name] [$set role]]
      }
      lappend arc_lists [list [$library name] $arcs]
    }
    $libraries finish
    if {[llength $arc_lists] != 2} {
      fail "expected the cell hermon_ccp in two libraries, found it in [llength $arc_lists]"
    }
    lassign $arc_lists late early
    if {[lindex $late 1] ne [lindex $early 1]} {
      fail "the early model [lindex $early 0] and the late model [lindex $late 0] list different arcs"
    }
    progress "late [lindex $late 0] and early [lindex $early 0] list the same [llength [lindex $late 1]] arcs"

    # Relate each port to its clock through the late model's arcs
    set model [sta::find_liberty_cell hermon_ccp]
    set related {}
    foreach set [$model timing_arc_sets] {
      if {[$set role] in {setup hold "Reg Clk to Q"}} {
        dict set related [[$set to] name] [[$set from] name]
      }
    }
    set bits {}
    set buses {}
    set bus_clocks {}
    set scalars {}
    set iterator [$model liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        set indices {}
        while {[$members has_next]} {
          set member [$members next]
          lappend bits [list [$member name] $direction [$port name]]
          if {[dict exists $related [$member name]]} {
            dict set bus_clocks [$port name] [dict get $related [$member name]]
          }
          regexp {\[(\d+)\]$} [$member name] -> index
          lappend indices $index
        }
        $members finish
        dict set buses [$port name] [list $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
      } else {
        lappend bits [list [$port name] $direction ""]
        dict set scalars [$port name] $direction
      }
    }
    $iterator finish

    # Give each data port a top register on its clock
    # Clock ports and the ports held static become top ports, and the supply pins, which the model
    # lists as inputs, stay open. An unused bus bit gets a register on its bus's clock, so that a
    # flat path through it would be seen.
    set ports {}
    set top_ports {}
    set register_clock {}
    set unused {}
    foreach bit $bits {
      lassign $bit name direction bus
      if {[dict exists $clocks $name] || [dict exists $case_ports $name]} {
        lappend top_ports $name
        continue
      }
      if {$name in {VDD VSS}} continue
      if {[dict exists $related $name]} {
        set clock_port [dict get $related $name]
      } elseif {$bus ne "" && [dict exists $bus_clocks $bus]} {
        set clock_port [dict get $bus_clocks $bus]
        lappend unused $name
      } else {
        fail "the model gives port $name no arc and the constraints do not hold it static"
      }
      if {![dict exists $clocks $clock_port]} {
        fail "port $name is related to $clock_port, on which [file tail $constraints] creates no clock"
      }
      set register [expr {$direction eq "input" ? "launch_" : "capture_"}][regsub -all {\W+} $name _]
      set register [string trimright $register _]
      lappend ports $name $direction [dict get $clocks $clock_port] $register
      dict set register_clock $register $clock_port
    }
    set table [open $out/ports.tsv w]
    puts $table "# block port\tdirection\tclock\ttop register"
    foreach {name direction clock register} $ports {
      puts $table [join [list $name $direction $clock $register] "\t"]
    }
    close $table

    # Write the top netlist
    set verilog [open $out/top.v w]
    puts $verilog "// Top-level harness of hermon_ccp at $corner, written by scripts/top_session.tcl"
    puts $verilog "module top ([join $top_ports {, }]);"
    foreach name $top_ports {
      puts $verilog "  input $name;"
    }
    dict for {name fields} $buses {
      lassign $fields direction high low
      puts $verilog "  wire \[$high:$low\] $name;"
    }
    dict for {name direction} $scalars {
      if {$name ni $top_ports && $name ni {VDD VSS}} {
        puts $verilog "  wire $name;"
      }
    }
    set connections {}
    foreach name [concat [dict keys $scalars] [dict keys $buses]] {
      if {$name ni {VDD VSS}} {
        lappend connections ".$name\($name\)"
      }
    }
    puts $verilog "  hermon_ccp u_block ([join $connections {, }]);"
    foreach {name direction clock register} $ports {
      set clock_port [dict get $register_clock $register]
      if {$direction eq "input"} {
        puts $verilog "  $flop $register (.$flop_clock\($clock_port\), .$flop_output\($name\));"
      } else {
        puts $verilog "  $flop $register (.$flop_clock\($clock_port\), .$flop_data\($name\));"
      }
    }
    puts $verilog "endmodule"
    close $verilog
    progress "top netlist $out/top.v written: [expr {[llength $ports] / 4}] port registers, top ports [join $top_ports {, }]"
    progress "[llength $unused] ports without an arc in the model: [join $unused { }]"

    # Link the top on the models
    read_verilog $out/top.v
    link_design top
    constrain_top

    # Derate the top's own cells and nets, and leave the models as they are
    # The models already hold the block's derates, so the block's instance is set to 1.0.
    foreach record $records {
      if {[lindex $record 0] eq "set_timing_derate" && [llength [lindex $record end]] == 1} {
        replay $record top
      }
    }
    set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_block]
    progress "derates set: the top's as in [file tail $constraints], 1.0 on u_block"

    # Load the chosen outputs' top nets
    # This run reads no parasitics, so the load is the net's wire capacitance.
    foreach port $loaded_ports {
      if {[lsearch -exact $ports $port] < 0 || [lindex $ports [lsearch -exact $ports $port]+1] ne "output"} {
        fail "TOP_LOAD_PORTS names $port, which is no output of the block with a top register"
      }
      set_load $extra_load [get_nets $port]
    }
    if {[llength $loaded_ports] > 0} {
      progress "$extra_load fF added on the top nets of [join $loaded_ports {, }]"
    }
  }

  flat {
    # Read the cells, the macros and the routed block
    foreach library [concat $cell_libraries $macro_libraries] {
      read_liberty $library
    }
    flop_pins $flop
    set ports [read_ports $out/ports.tsv]
    read_verilog $netlist
    read_verilog $out/top.v
    link_design top
    progress "[llength $cell_libraries] cell and [llength $macro_libraries] macro libraries, $netlist and the top linked"

    # Write the top's own wires as near-zero resistors
    # OpenSTA adds a block port net's wires from read_spef -path to the network of the top net
    # that the port joins, and only a network that holds the top pins is found from the top driver.
    # Without one, every input port net loses its wire (19.7 fF on desc_data[1] at FF).
    set wiring [open $out/top.spef w]
    puts $wiring [join {
      {*SPEF "IEEE 1481-1998"} {*DESIGN "top"} {*DATE ""} {*VENDOR ""} {*PROGRAM "top_session.tcl"}
      {*VERSION ""} {*DESIGN_FLOW "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
      {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
    } "\n"]
    set top_nets 0
    foreach net [get_nets *] {
      set driver ""
      set nodes {}
      foreach port [get_ports -quiet -of_objects $net] {
        set driver [list *P [get_full_name $port] I]
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [regsub {/([^/]+)$} [get_full_name $pin] {:\1}]
        if {[get_property $pin direction] eq "output"} {
          set driver [list *I $name O]
        } else {
          lappend nodes [list *I $name I]
        }
      }
      if {$driver eq "" || [llength $nodes] == 0} continue

      # Hang the extra load on the register's data pin
      set load 0
      if {[get_full_name $net] in $loaded_ports} {
        set load $extra_load
        set register [lindex $ports [lsearch -exact $ports [get_full_name $net]]+3]
      }
      puts $wiring "\n*D_NET [get_full_name $net] $load\n*CONN\n[join $driver]"
      foreach node $nodes {
        puts $wiring [join $node]
      }
      if {$load > 0} {
        puts $wiring "*CAP\n1 $register:$flop_data $load"
      }
      puts $wiring "*RES"
      set index 0
      foreach node $nodes {
        puts $wiring "[incr index] [lindex $driver 1] [lindex $node 1] 0.001"
      }
      puts $wiring "*END"
      incr top_nets
    }
    close $wiring

    # Ground the coupling capacitors at the block's port nodes
    # A hierarchical read drops a coupling capacitor whose node on the net being read is a block
    # port, since OpenSTA finds that node on the top net (8.0 of the 16.5 fF of scan_out[12] at FF).
    # Grounding it on that node is what the read does to every other coupling capacitor.
    set source [open $parasitics]
    set copy [open $out/hermon_ccp_${corner}_ports.spef w]
    fconfigure $source -buffersize 1048576
    fconfigure $copy -buffersize 1048576
    set section ""
    set net_ports {}
    set port_caps {}
    set grounded 0
    set cap_unit 1.0
    while {[gets $source line] >= 0} {
      if {[string index $line 0] eq "*"} {
        if {[regexp {^\*D_NET \S+ (\S+)} $line -> total]} {
          set net_ports {}
          set section ""
        } elseif {$line eq "*CONN" || $line eq "*CAP"} {
          set section $line
        } elseif {$line eq "*RES" || $line eq "*END"} {
          set section ""
        } elseif {$section eq "*CONN" && [regexp {^\*P (\S+)} $line -> port]} {
          dict set net_ports $port 1
          dict set port_caps $port [expr {$total * $cap_unit}]
        } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale unit]} {
          set cap_unit [expr {$scale * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
        }
      } elseif {$section eq "*CAP" && [dict size $net_ports] > 0
                && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index first second value]} {
        if {[dict exists $net_ports $first]} {
          set line "$index $first $value"
          incr grounded
        } elseif {[dict exists $net_ports $second]} {
          set line "$index $second $value"
          incr grounded
        }
      }
      puts $copy $line
    }
    close $source
    close $copy
    progress "$grounded coupling capacitors at [dict size $port_caps] port nodes grounded in $out/hermon_ccp_${corner}_ports.spef"

    # Read the top's wires, then the block's
    read_spef $out/top.spef
    read_spef -path u_block $out/hermon_ccp_${corner}_ports.spef
    file delete $out/hermon_ccp_${corner}_ports.spef
    progress "parasitics $parasitics read into u_block, joined to $top_nets top nets from $out/top.spef"

    # Check that each port net carries the block's whole capacitance, and its extra load
    foreach port $loaded_ports {
      dict set port_caps $port [expr {[dict get $port_caps $port] + $extra_load}]
    }
    set worst_cap {0.0 -}
    dict for {port cap} $port_caps {
      with_output_to_variable text [list report_net -digits 4 $port]
      if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
        fail "no wire capacitance on the top net $port"
      }
      if {abs($wire - $cap) > abs([lindex $worst_cap 0])} {
        set worst_cap [list [expr {$wire - $cap}] $port]
      }
    }
    if {abs([lindex $worst_cap 0]) > 0.01} {
      fail [format "port net %s carries %+.3f fF against its total in %s" [lindex $worst_cap 1] \
              [lindex $worst_cap 0] [file tail $parasitics]]
    }
    progress [format "%d port nets carry their total capacitance within %.4f fF" [dict size $port_caps] \
                [expr {abs([lindex $worst_cap 0])}]]

    # Check that every wire that a top register drives is annotated
    # The capture registers' outputs, the block's dummy clock loads and its unused macro outputs
    # drive nothing and stay unannotated.
    with_output_to_variable annotation {
      report_parasitic_annotation -report_unannotated
    }
    set missing [regexp -all -line {^\s*launch_\S+$} $annotation]
    regexp {Found (\d+) partially unannotated} $annotation -> partial
    if {$missing > 0 || $partial > 0} {
      fail "$missing launch register outputs unannotated and $partial drivers partially annotated"
    }
    progress "every launch register's wire and every block port net annotated"
    constrain_top

    # Reproduce the block's exceptions and derates inside the top
    # The bound on the reset wires (set_max_delay -ignore_clock_latency from rst_core_n and
    # rst_ring_n) is left out of the comparison and shown at the end. The top launches each reset
    # from a register on its related clock, and the model carries the port as an ordinary setup
    # check against that clock. The false hold path on the resets is kept.
    set reproduced {}
    set left_out {}
    set bounds {}
    foreach record $records {
      set command [lindex $record 0]
      switch -- $command {
        create_clock - set_clock_uncertainty - set_case_analysis {}
        set_false_path - set_timing_derate - set_max_delay - set_min_delay - set_multicycle_path - set_clock_groups {
          set from [lindex $record [lsearch $record -from]+1]
          if {$command eq "set_max_delay" && "-ignore_clock_latency" in $record
              && [lindex $from 0] eq "get_ports"} {
            foreach port [concat {*}[lrange $from 1 end]] {
              lappend bounds $port [lindex $record 1]
            }
            lappend left_out $record
            continue
          }
          replay $record block
          lappend reproduced $record
        }
        set_driving_cell - set_load - set_input_delay - set_output_delay {
          lappend left_out $record
        }
        default {
          fail "no rule places '$command' of [file tail $constraints] in the top"
        }
      }
    }
    foreach record $reproduced {
      puts "top $corner flat: reproduced $record"
    }
    set skipped [dict create]
    foreach record $left_out {
      dict incr skipped [lindex $record 0]
    }
    progress "[llength $reproduced] exceptions and derates reproduced; left out: [join [lmap {name count} $skipped {string cat "$name ($count)"}] {, }]"
  }

  driver {
    # Run each session in a process of its own, then compare them
    set executable [info nameofexecutable]
    set script [file normalize [info script]]
    set times {}
    foreach run {model flat} {
      set ::env(TOP_SESSION) $run
      set log [open $out/$run.log w]
      set pipe [open |[list $executable -no_init -no_splash -exit $script 2>@1] r]
      set start [clock seconds]
      set warnings 0
      while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[string match Warning* $line]} {
          incr warnings
        } else {
          puts $line
          flush stdout
        }
      }
      close $log
      if {[catch {close $pipe}]} {
        fail "the $run session failed, log $out/$run.log"
      }
      dict set times $run [expr {[clock seconds] - $start}]
      progress "$run session took [dict get $times $run] s ($warnings warnings in $out/$run.log)"
    }
    unset ::env(TOP_SESSION)
  }

  default {
    fail "unknown session '$session'"
  }
}

# Measure the sessions' slacks at the block ports
if {$session in {model flat}} {
  report_worst_slack -max
  report_worst_slack -min
  set rows [measure_ports $out/${session}_slack.tsv]
  progress "slacks of [expr {[llength $rows] / 2}] block ports written to $out/${session}_slack.tsv"
  if {[llength $loaded_ports] > 0} {
    measure_loads $out/${session}_loads.tsv
    progress "arrivals of [join $loaded_ports {, }] at their top registers written to $out/${session}_loads.tsv"
  }

  # Print the worst hold path, the model's worst in both sessions
  if {$session eq "model"} {
    set worst ""
    foreach row $rows {
      lassign $row port direction check slack
      if {$check eq "hold" && $slack ne "none" && ($worst eq "" || $slack < [lindex $worst 3])} {
        set worst $row
      }
    }
    lassign $worst port direction
    set channel [open $out/worst_hold.txt w]
    puts $channel [list $port $direction]
    close $channel
  } else {
    set channel [open $out/worst_hold.txt]
    lassign [gets $channel] port direction
    close $channel
  }
  set register [lindex $ports [lsearch -exact $ports $port]+3]
  progress "worst hold path of the model, through u_block/$port"
  report_hold $port $direction $register

  # Show the reset wires against the bound that the comparison leaves out
  if {$session eq "flat"} {
    foreach {port bound} $bounds {
      set register [lindex $ports [lsearch -exact $ports $port]+3]
      set end [lindex [find_timing_paths -from [get_pins $register/$flop_clock] -path_delay max] 0]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      set margin [sta::time_sta_ui [$end margin]]
      progress [format "%s reaches %s %.2f ps after its launch edge, %.2f ps inside the block's %s ps bound (not compared)" \
                  $port [get_full_name [[$end path] pin]] $arrival [expr {$bound - $arrival - $margin}] $bound]
    }
  }
  exit 0
}

# Read both sessions' slacks
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign [split $line "\t"] port direction clock check slack
    dict set slacks [list $port $check] [list $direction $slack]
  }
  close $channel
  return $slacks
}
set model [read_slacks $out/model_slack.tsv]
set flat [read_slacks $out/flat_slack.tsv]

# Compare each port and check
# The difference is the model's slack less the flat slack, so a positive one is optimistic.
set table [open $out/comparison.tsv w]
puts $table "# port\tdirection\tcheck\tmodel_ps\tflat_ps\tmodel_less_flat_ps"
set classes [dict create]
set unmatched {}
foreach key [lsort -dictionary -unique [concat [dict keys $model] [dict keys $flat]]] {
  lassign $key port check
  set model_slack none
  set flat_slack none
  if {[dict exists $model $key]} {
    lassign [dict get $model $key] direction model_slack
  }
  if {[dict exists $flat $key]} {
    lassign [dict get $flat $key] direction flat_slack
  }
  if {$model_slack eq "none" && $flat_slack eq "none"} continue
  if {$model_slack eq "none" || $flat_slack eq "none"} {
    lappend unmatched "$port $check: model slack $model_slack, flat slack $flat_slack"
    puts $table [join [list $port $direction $check $model_slack $flat_slack -] "\t"]
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  dict lappend classes "$direction $check" [list $difference $port $model_slack $flat_slack]
  puts $table [join [list $port $direction $check $model_slack $flat_slack [format %.3f $difference]] "\t"]
}
close $table

# Print the worst optimism and pessimism of each class
set report [open $out/comparison.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "top $corner: $late_model (-max) and $early_model (-min) against $netlist with $parasitics"
say [format "  %-12s %5s  %-33s  %-33s" class items "worst optimism, model - flat" "worst pessimism, model - flat"]
set failures {}
set optimistic {}
foreach class {"input hold" "input setup" "output hold" "output setup"} {
  if {![dict exists $classes $class]} {
    say [format "  %-12s %5d" $class 0]
    lappend failures "$class: no port has a slack in either session"
    continue
  }
  set items [lsort -real -index 0 [dict get $classes $class]]
  lassign [lindex $items end] most most_port
  lassign [lindex $items 0] least least_port
  say [format "  %-12s %5d  %+8.2f ps %-20s  %+8.2f ps %-20s" $class [llength $items] \
         $most $most_port $least $least_port]
  foreach item $items {
    lassign $item difference port model_slack flat_slack
    if {$difference > $limit_ps} {
      lappend optimistic [list $difference [format "%s %s: model slack %.2f ps, flat slack %.2f ps, model less flat %+.2f ps" \
                                             $port $class $model_slack $flat_slack $difference]]
    }
  }
}
if {[info exists times]} {
  say "  sessions: model [dict get $times model] s, flat [dict get $times flat] s"
}
foreach item $unmatched {
  lappend failures "$item"
}

# Judge the models against the flat block
# A model whose slack is more than the limit above the flat block's lets the top pass what the
# block fails. The worst comes last, next to the verdict, where a log's tail shows it.
foreach item [lsort -real -index 0 $optimistic] {
  say "top $corner: FAIL, optimistic by more than $limit_ps ps at [lindex $item 1]"
}
foreach failure $failures {
  say "top $corner: FAIL $failure"
}
if {[llength $failures] > 0} {
  say "top $corner: FAIL, a port is timed in one session only or in neither (table $out/comparison.tsv)"
}
if {[llength $optimistic] > 0} {
  say "top $corner: FAIL, [llength $optimistic] port checks with the model more than $limit_ps ps optimistic (table $out/comparison.tsv)"
}
if {[llength $failures] > 0 || [llength $optimistic] > 0} {
  close $report
  exit 1
}
say "top $corner: PASS, every block port timed in both sessions, none with the model more than $limit_ps ps optimistic (table $out/comparison.tsv)"
close $report
