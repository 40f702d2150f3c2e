# Frozen outline

# Release 1.1 set the outline from the synthesized area at a starting utilization of 52%; the slot
# that the chip keeps for the block is that outline, frozen since: die 320.76 x 80.19 um, core
# 316.44 x 75.87 um with 2.16 um on every side (8 rows of 0.27 um, 40 sites of 0.054 um).
set die_width 320.76
set die_height 80.19
set margin 2.16
set core_width 316.44
set core_height 75.87

# Hand the outline to the flow's floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the starting utilization, flip-flops that take a scan twin later at the twin's size
# The reset synchronizers stay plain flip-flops.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx([0-9]+)_} [$master getName] {SDFHx\1_} twin_name]
      && ![string match {u_*_rst_sync*} [$inst getName]]} {
    set master [$db findMaster $twin_name]
    incr twins
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um; cells and macros %.1f um2 (%d flip-flops at scan size), starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $area $twins [expr {100.0 * $area / ($core_width * $core_height)}]]
