# Clock-buffer flavour swap and hold mend on the routed database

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
# Sign-off holds each such register's clock within 5% of the period (52.6 ps) of the mean arrival of all
# registers. Scan_in and scan_out count, as in sign-off; scan_en, which reaches every register, and the
# reset pins, which set_max_delay alone times with no port budget, do not.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && $name ne "scan_en" && ![string match rst_* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs [all_outputs]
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
# The arrivals are sign-off's own measure at the slow corner, which the SDC reads too: the mean of early
# and late at each clock pin, against the mean of all the clock's registers. The stage's earlier measure,
# the late arrival against the port registers' own mean, read clk_core's port registers 50 ps later than
# sign-off did in run full20a.
source /opt/signoff/sdc.tcl
proc late_registers {target} {
  set late {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict exists $means slow]} {
      error "swap: no slow corner among [dict keys $means] for $name"
    }
    set mean [expr {[dict get $means slow] * 1e12}]
    set latest ""
    set latest_offset -1e9
    dict for {pin corners} $latencies {
      set instance [get_full_name [$pin instance]]
      if {![dict exists $::port_registers $instance]} {
        continue
      }
      set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
      if {$offset > $latest_offset} {
        set latest $instance
        set latest_offset $offset
      }
      if {$offset > $target} {
        lappend late [list $instance $pin [expr {$mean + $offset}] $name $mean $offset]
      }
    }
    note [format "%s: mean %.1f ps, latest port register %s at %+.1f ps" $name $mean $latest $latest_offset]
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

# Record hold before the swap
set hold_before [dict create]
foreach corner [sta::scenes] {
  dict set hold_before $corner [sta::worst_slack -min -scene $corner]
}

set target 30.0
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
# An earlier clock at a launching register shortens its hold paths. A miss that the ECO left, and that
# the swap does not deepen, is only reported here; sign-off judges it.
timing_summary after
foreach corner [sta::scenes] {
  set hold [sta::worst_slack -min -scene $corner]
  if {$hold < 0 && $hold < [dict get $hold_before $corner] - 0.05} {
    close $report
    error "swap: hold fails at $corner after the swap ([format %.1f $hold] ps, [format %.1f [dict get $hold_before $corner]] ps before)"
  }
}

# Mend the hold endpoints that the ECO's routing left under the margin
source [file join [file dirname [info script]] eco_mend.tcl]

# Write the database before the extraction
# extract_parasitics drops the router's patches, which then miss from the DEF and the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Time the mended wires
if {[llength $mend_pins] > 0} {
  if {![info exists ::env(ECO_RCX_RULES)] || ![file readable $::env(ECO_RCX_RULES)]} {
    error "swap: no readable ECO_RCX_RULES"
  }
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_5_mend.spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_mend.spef
  }
  timing_summary mended
}
close $report
