# Routing of an ECO's changed nets

# The timing ECO (flow/eco.tcl) and the hold mend (flow/eco_mend.tcl) both take the wires off the
# nets that they changed and route them again with the flow's settings. No clock net is ever among
# them: clock nets are routed once, in the flow's routing stage, and kept as routed (review row R22).

# Find the nets of the clock network, from the clock ports through buffers, inverters and gates
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set pending {}
  foreach clock {clk_core clk_ring} {
    lappend pending [[$block findBTerm $clock] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

# Find the nets on the scan flip-flops' and gates' SE pins
# Kept as routed, they left an SE pin beside the ECO's new cells without an access point (DRT-1231 on
# u_accum.gen_lane[6].u_lane.sum[0][24]/SE, run full21c), as in release 1.1's patch stage; they are
# routed again with the changed nets.
proc eco_scan_enable_nets {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $names]
}

# Take the wires off the named nets and the scan enable's, list them in a file, and refuse a clock
# net
# names: the nets' names; list: the file for them
proc eco_unroute {names list} {
  set block [ord::get_db_block]
  set names [concat $names [eco_scan_enable_nets]]
  set clock_nets [eco_clock_nets]
  set channel [open $list w]
  set clocks {}
  foreach name [lsort -unique $names] {
    puts $channel $name
    if {[dict exists $clock_nets $name]} {
      lappend clocks $name
    }
  }
  close $channel
  if {[llength $clocks] > 0} {
    error "eco: [llength $clocks] clock nets among the nets to route again ([lrange $clocks 0 4]); clock nets stay as routed"
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [llength [lsort -unique $names]]
}

# Route the nets without wires with the flow's settings
# A net that keeps its wires can still be ripped up by the router's repair beside the new routes; in
# run full21d the router then stopped on DRT-1231 at u_filter.s2_double[2][0]/D, a pin of a net that
# the ECO had not touched, after two passes. The router names the pin: that pin's net loses its wires
# too, joins the list, and the routing starts again, at most max_tries times. A clock pin stops the
# stage, since clock nets stay as routed. The router's own output is kept in the log as well.
# drc_report: the router's marker report; list: the file of re-routed nets, which grows
proc eco_route {drc_report list {max_tries 4}} {
  set additional_args ""
  append_env_var additional_args dbProcessNode -db_process_node 1
  append_env_var additional_args OR_SEED -or_seed 1
  append_env_var additional_args OR_K -or_k 1
  append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report {*}$additional_args -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco: the router stopped: $message"
    }
    if {$try >= $max_tries} {
      error "eco: the router stopped on DRT-1231 at $pin_name in try $try of $max_tries"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 named $pin_name, which the database lacks"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 named $pin_name, which has no net"
    }
    set net [$iterm getNet]
    if {[dict exists [eco_clock_nets] [$net getName]]} {
      error "eco: DRT-1231 at $pin_name on clock net [$net getName], which stays as routed"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set channel [open $list a]
    puts $channel [$net getName]
    close $channel
    puts "eco: try $try stopped on DRT-1231 at $pin_name; its net [$net getName] is routed again with the others"
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after routing $drc_report's nets"
  }
  return $try
}
