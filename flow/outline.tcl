# Outline from the synthesized area

# Starting utilization and outline
set utilization 0.52
set aspect 4.0
set margin 2.16
set row_height 0.27
set site_width 0.054

# Sum cell and macro areas
# Flip-flops that take a scan twin later are counted at the twin's size, so the outline holds the
# scan netlist at the starting utilization. The reset synchronizers stay plain flip-flops.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set area 0.0
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regsub {^DFFHQNx([0-9]+)_} $name {SDFHx\1_} twin_name]
      && ![string match {u_*_rst_sync*} [$inst getName]]} {
    set master [$db findMaster $twin_name]
    incr twins
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
}

# Solve for a core whose die is 4:1: W + 2m = 4 (H + 2m) and W H = area / utilization
set core_area [expr {$area / $utilization}]
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {$aspect * ($height + 2.0 * $margin) - 2.0 * $margin}]
set width [expr {round($width / $site_width) * $site_width}]

# Hand the outline to the flow's floorplan step
set die_width [expr {$width + 2.0 * $margin}]
set die_height [expr {$height + 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "outline: cells and macros %.1f um2 (%d flip-flops at scan size), core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $area $twins $width $height $die_width $die_height [expr {100.0 * $area / ($width * $height)}]]
