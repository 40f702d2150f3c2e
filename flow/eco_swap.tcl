# Clock-buffer flavour swap on the routed database

# Load the ECO's database
# 5_4_eco.odb is the ECO stage's result and is never written here, so the stage can run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/5_5_swap.txt w]
proc note {text} {
  puts "swap: $text"
  puts $::report $text
}

# Read the ECO's parasitics for each corner
# The ECO wrote them from this very database. Extracting here would drop the router's patches from
# the database that this stage writes: run full5's first try lost 6 M2 shapes from the GDS so. The
# swap changes no shape, since a cell of another threshold flavour has the same footprint and pins.
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
if {![file readable $spef]} {
  error "swap: no readable $spef"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

proc timing_summary {label} {
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    note [format "%-8s %-5s setup WNS %8.1f ps  hold WNS %8.1f ps" $label $corner $setup $hold]
  }
}
timing_summary before

# List the registers on port paths
# Sign-off holds each such register's clock within 5% of the period (58.8 ps) of their mean arrival.
# Scan ports are left out, since scan_en reaches every register, and so are the asynchronous resets,
# which set_max_delay alone times with no port budget.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![string match scan_* $name] && ![string match rst_* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [$pin instance]] $pin
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
               [get_fanin -to $data_outputs -flat -startpoints_only]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $clock_pin_of $name]} {
    dict set port_registers $name [dict get $clock_pin_of $name]
  }
}
note "[dict size $port_registers] registers on port paths"

# Find the late port registers of each clock
# Arrivals are the slow corner's, the latest of the loaded corners.
proc late_registers {target} {
  set by_clock [dict create]
  dict for {name pin} $::port_registers {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    dict lappend by_clock $clock [list $name $pin [get_property $pin arrival_max_rise]]
  }
  set late {}
  dict for {clock entries} $by_clock {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 2]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set latest [lindex [lsort -real -index 2 $entries] end]
    note [format "%s: %d port registers, mean %.1f ps, latest %s at %.1f ps" $clock [llength $entries] \
      $mean [lindex $latest 0] [lindex $latest 2]]
    foreach entry $entries {
      set offset [expr {[lindex $entry 2] - $mean}]
      if {$offset > $target} {
        lappend late [list {*}$entry $clock $mean $offset]
      }
    }
  }
  return $late
}

# Give a register's last clock buffers the fastest flavour
# In run full4, u_core_rst_sync.sync_q[1] hung behind its leaf buffer on two wire buffers and arrived
# 60.4 ps after the mean at the slow corner. The buffers from the register up to its leaf (the first
# that drives more than two pins) take the SLVT cell of the same size, which moves no shape.
proc swap_path {pin} {
  set swapped {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set instance [$driver instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      break
    }
    set name [get_full_name $instance]
    set master [get_name $cell]
    if {[regsub {_(L|R)$} $master _SL fast] && [get_lib_cells -quiet $fast] ne ""} {
      replace_cell $name $fast
      lappend swapped "$name $master -> $fast"
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    if {$loads > 2} {
      break
    }
    set pin [lindex [get_pins -of_objects $instance -filter "direction==input"] 0]
  }
  return $swapped
}

set target 40.0
foreach round {1 2} {
  set late [late_registers $target]
  if {[llength $late] == 0} {
    break
  }
  foreach entry $late {
    lassign $entry name pin arrival clock mean offset
    note [format "round %d: %s on %s at %.1f ps, %.1f ps after the mean %.1f ps" \
      $round $name $clock $arrival $offset $mean]
    foreach line [swap_path $pin] {
      note "  $line"
    }
  }
}
foreach entry [late_registers $target] {
  lassign $entry name pin arrival clock mean offset
  note [format "still late: %s, %.1f ps after the mean" $name $offset]
}

# Refuse a swap that breaks hold
# An earlier clock at a launching register shortens its hold paths.
timing_summary after
foreach corner [sta::scenes] {
  if {[sta::worst_slack -min -scene $corner] < 0} {
    close $report
    error "swap: hold fails at $corner after the swap"
  }
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
close $report
