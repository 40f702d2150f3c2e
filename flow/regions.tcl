# Floorplan regions

# Lengths from the west core edge (um)
set control_length 15.0
set load_length 30.0

# Macro spacing (um)
set macro_halo 2.0
set ram_channel 10.0
set regfile_channel 15.0

# Matrix banks off the east core edge by four strap pitches
# Flush with the edge, the east bank drew its supply from the west side only and dropped 3.70% (run
# full1, limit 3%); 21.6 um in, the same grid read 2.3% in a drop analysis of that run's layout.
set regfile_east_margin 21.6

# Read the core box
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set core_north [expr {[$core yMax] / $dbu}]

# Size the template region from its banks: pairs back to back, halos touching
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [expr {[$ram_master getWidth] / $dbu}]
set ram_height [expr {[$ram_master getHeight] / $dbu}]
set ram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    incr ram_count
  }
}
set pair_length [expr {2 * $ram_width + $ram_channel + 2 * $macro_halo}]
set template_west [expr {$core_west + $control_length + $load_length}]
set template_east [expr {$template_west + ($ram_count / 2) * $pair_length}]
