# Timing ECO on the routed database

# Load the routed, filled database with its ports' nets renamed (flow/eco_extract.tcl)
# 5_3_fillcell.odb is read and never written, so the stage can run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_input.odb 5_route.sdc
set_propagated_clock [all_clocks]

# Keep the flow's cell choice
# load_design leaves DONT_USE_CELLS unset, and in run full3 the repair took HB1xp67 delay cells as wire
# buffers, whose nets met 330 ps at the slow corner (limit 320 ps), and HB4xp67 for all 178 hold buffers.
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

set block [ord::get_db_block]

# Extract the routed wires for each corner
# With both corners loaded, a SPEF read once annotates only one of them.
# The kit's rules are read, as sign-off reads them: the cut platform's copy gave 4% more wire
# capacitance on run full1's layout. The wires before the repair were extracted in a session of their
# own (flow/eco_extract.tcl), since an extraction drops the router's patches from the database: with
# them gone, the untouched nets that keep their wires met the new routes as 1.66 million violations
# (run full21b).
if {![info exists ::env(ECO_RCX_RULES)] || ![file readable $::env(ECO_RCX_RULES)]} {
  error "eco: no readable ECO_RCX_RULES"
}
proc read_for_corners {spef} {
  if {![file readable $spef]} {
    error "eco: no readable $spef"
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
proc extract_for_corners {name} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc timing_summary {label} {
  foreach corner [sta::scenes] {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    note [format "%-8s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" \
      $label $corner $setup $tns $hold]
  }
}

# Estimate the wires of the nets that the ECO makes or changes
# With no estimate set, the repairs time a new net with the wire-load model (EST-0027), which has no
# wire on this kit. In run full6 the clock split then read its leaves 3 ps earlier, where the placement
# estimate reads them 22 ps later at the slow corner, and hold behind the split, repaired to a 10 ps
# margin, read +0.6 ps at FF after routing. The estimate is set first, so that the extraction read next
# times every net that the ECO leaves alone.
estimate_parasitics -placement

read_for_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
timing_summary before

# Record each instance's master and place, and each net's pins
# Fill cells are taken out first and placed again after routing.
remove_fillers
proc instance_state {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_insts [dict create]
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [instance_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_state $net]
  }
}

# Repair with the unchanged cells locked
# Slew and capacitance first, on the extracted wires: in run full1 a hold buffer drove a 354 ps slew at
# the slow corner (Liberty limit 320 ps) after the repair that placed it.
global_route -start_incremental

# Keep the clock network as routed
# No repair may change a clock net (review row R22): the clock nets keep the routing stage's wires.
# The flip-flops and clock gates cannot be resized, since every scan flip-flop and gate master is
# out of the repair's reach (DONT_USE_CELLS), and eco_unroute refuses a clock net among the nets to
# route again, which a resized clock buffer would put there.
source [file join [file dirname [info script]] eco_route.tcl]
set kept 0
dict for {name value} [eco_clock_nets] {
  [$block findNet $name] setDoNotTouch 1
  incr kept
}
note "clock nets kept as routed: $kept"

# Repair slew to 30% under the limit (224 ps of 320 at SS)
# Release 2.0's ECO routed every net again, and the far pins of the heaviest nets come out slower than on the
# flow's route: net6221 (a BUFx10 driving 99 pins) read 252.1 ps on the flow's route and 295.1, 348.6
# and 268.7 ps after the ECO in runs full5, full7 and full8, and net5051 (87 pins) 257.9 ps, then
# 295.9, 282.5 and 337.5 ps, with each net's wire length and layers unchanged within 2%. The ratio
# reached 1.38, so a pin must read under 320 / 1.38 = 232 ps on the flow's route to stay within the
# limit; the margin of 30% asks for 224 ps. On run full4's route nine nets had a pin over 240 ps.
set slew_margin 30
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
source [file join [file dirname [info script]] delay_cells.tcl]
hold_repair_with_delay_cells [list repair_timing -hold -hold_margin $hold_margin -verbose]

# Repair slew again on the nets that the hold buffers loaded
# In run full3 a repair buffer met 330 ps at the slow corner once hold buffers hung on its net.
repair_design -slew_margin $slew_margin -cap_margin 10 -verbose
# Leave 10 ps of setup for the routing again: after run full20a's ECO the slow corner read -7.7 ps.
set setup_margin 10
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}

# Delay the endpoints that hold repair left
# repair_timing leaves a few endpoints (RSZ-0064), such as an input port's long wire into its register
# in run full3 (-0.9 ps at FF). A buffer at the register's input pin adds its delay and sharpens the
# slew that raised the hold requirement. Every endpoint under the hold margin counts: in run full20a,
# with a bar of 1 ps, a macro's write enable read -1.0 ps at FF after the routing again.
set mended 0
foreach path [sta::find_timing_paths -path_delay min -group_path_count 40 -endpoint_path_count 1 -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  set slack [get_property $path slack]
  insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R -buffer_name eco_hold_$mended \
    -net_name eco_hold_net_$mended
  note "hold buffer eco_hold_$mended at [get_full_name $pin], slack [format %.1f $slack] ps"
  incr mended
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [instance_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Count the nets that the repair touched
set touched [dict create]
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr new_cells
  } elseif {[dict get $before_insts $name] ne [instance_state $inst]} {
    incr changed_cells
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_state $net]} {
    dict set touched $name 1
  }
}
set removed_cells [expr {[dict size $before_insts] + $new_cells - [llength [$block getInsts]]}]
note "new cells $new_cells, resized or moved $changed_cells, removed $removed_cells, nets touched [dict size $touched]"

# Take the wires off the touched nets and route them again with the flow's settings
# The other nets, every clock net among them, keep their wires.
set unwired [eco_unroute [dict keys $touched] $::env(REPORTS_DIR)/5_4_eco_nets.txt]
note "wires taken off $unwired nets, listed in 5_4_eco_nets.txt"
global_route -end_incremental
set tries [eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(REPORTS_DIR)/5_4_eco_nets.txt]
note "routed in $tries tries"

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before the extraction
# extract_parasitics drops the router's patches, which then miss from the DEF and the GDS.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

extract_for_corners 5_4_eco_after
timing_summary after
close $report
