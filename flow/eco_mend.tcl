# Hold mend on the routed database

# The timing ECO repairs hold to its margin on estimated wires for the nets that it makes, then routes
# every net again. In run full20b one scan input then read -4.3 ps at FF (scan_in[3] into
# u_filter.stored_data[0][18], behind a hold buffer whose routed wire to the port buffer came out
# longer), where the next endpoint had +4.2 ps. A BUFx2 at each endpoint pin under mend_margin at
# any corner delays its data; only the nets that the buffers touch lose their wires, though the
# detailed router then passes over the whole design (1,615 s for one buffer in run full20b).
# The caller has loaded the database with the ECO's parasitics, defined note and timing_summary, and
# sourced flow/eco_route.tcl.
set mend_margin 2.0
set mend_limit 40
# Paths from an input port take a wider margin: in run full21b this stage read +5.2 ps at FF from
# scan_in[3] into a chain's first SI, where sign-off's extraction read -1.9 ps (the flow's estimate of
# the port's wire and sign-off's differ most there).
set mend_port_margin 10.0
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Find the endpoints under the margin
set mend_pins {}
foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max [expr {max($mend_margin, $mend_port_margin)}]] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set from_port [expr {[$start is_top_level_port]}]
  if {$slack >= ($from_port ? $mend_port_margin : $mend_margin)} {
    continue
  }
  if {[$pin is_top_level_port]} {
    note "[get_full_name $pin] is an output port, left to sign-off"
    continue
  }
  lappend mend_pins [list $pin $slack]
}
note "[llength $mend_pins] hold endpoints under [format %.1f $mend_margin] ps, or [format %.1f $mend_port_margin] ps from an input port"
if {[llength $mend_pins] >= $mend_limit} {
  error "mend: $mend_limit or more endpoints under the margin; the ECO itself must repair them"
}

if {[llength $mend_pins] > 0} {
  # Open the incremental routing before any change
  remove_fillers
  global_route -start_incremental

  # Put a buffer ahead of each endpoint pin, beside its cell
  set index 0
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  foreach entry $mend_pins {
    lassign $entry pin slack
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]] \
      -buffer_name mend_hold_$index -net_name mend_hold_net_$index
    note [format "mend_hold_%d at %s, slack %.1f ps" $index [get_full_name $pin] $slack]
    incr index
  }

  # Legalize the new cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Take the wires off the nets that the new buffers touch and route them again
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  note "wires taken off [eco_unroute [dict keys $touched] $::env(REPORTS_DIR)/5_5_mend_nets.txt] nets, listed in 5_5_mend_nets.txt"
  global_route -end_incremental
  note "routed in [eco_route $::env(REPORTS_DIR)/5_5_mend_drc.rpt $::env(REPORTS_DIR)/5_5_mend_nets.txt] tries"

  # Fill and connect the supplies
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
