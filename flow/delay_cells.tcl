# Hold repair with the kit's delay cells

# The hold repairs take the kit's HB delay cells, which the flow keeps out of every other repair
# (DONT_USE_CELLS): at the fast corner on a light load an HB4xp67 adds about 34 ps and an HB2xp67
# about 18 ps, against 13 ps for a BUFx2, in about 1.4 and 1.0 times its area. Run full21d's tree
# stage took 559 hold buffers, BUFx2 and larger; with the delay cells, the same placement took 319
# HB4xp67 (tree stage of run tree21j). The release's target is at most 500 with the ECO's.
# Outside the hold repair the cells stay out of reach: in run full3 a slew repair took HB1xp67 as
# wire buffers and met 330 ps at the slow corner.
set ::hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Run a hold repair with the delay cells in reach, and put them out of reach again
# command: the repair, as a list
proc hold_repair_with_delay_cells {command} {
  foreach name $::hold_delay_cells {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      error "delay_cells: no $name in the loaded libraries"
    }
  }
  unset_dont_use $::hold_delay_cells
  set failed [catch {uplevel #0 $command} message options]
  set_dont_use $::hold_delay_cells
  if {$failed} {
    return -options $options $message
  }
}
