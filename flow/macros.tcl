# Macro row of the plan

source [file join [file dirname [info script]] regions.tcl]

# Order the template banks west to east: luma, then chroma
set rams {}
foreach pattern {u_luma* u_chroma*} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  lappend rams {*}[lsort -dictionary $found]
}

# Put the macros' M4 pins on the M4 tracks, flush with the north core edge
set pin_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / $dbu}]
proc north_row_y {top height pitch} {
  return [expr {floor(($top - $height) / $pitch + 1e-6) * $pitch}]
}

# Place the banks along the north edge in facing pairs
# The bank pins are all on one side. The west bank of a pair is mirrored (MY), so that both banks of
# a pair face the pin channel between them, and their capture registers sit in it.
set ram_y [north_row_y $core_north $ram_height $pin_pitch]
set index 0
foreach name $rams {
  set pair_west [expr {$template_west + ($index / 2) * $pair_length + $macro_halo}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $pair_west $ram_y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_west + $ram_width + $ram_channel}] $ram_y] -orientation R0
  }
  incr index
}

# Place the matrix banks near the east end of the north edge, facing across a wider channel
# The channel is 15 um, since it holds the capture registers and the hold buffers of both banks.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend regfiles [$inst getName]
  }
}
set regfiles [lsort -dictionary $regfiles]
set regfile_master [[ord::get_db] findMaster fakeregfile_64x64]
set regfile_width [expr {[$regfile_master getWidth] / $dbu}]
set regfile_y [north_row_y $core_north [expr {[$regfile_master getHeight] / $dbu}] $pin_pitch]
set east_x [expr {$core_east - $regfile_east_margin - $regfile_width}]
set west_x [expr {$east_x - $regfile_channel - $regfile_width}]
if {$west_x - $macro_halo < $template_east} {
  error "macros: the core is too short for the macro row: template region ends at $template_east um, matrix banks start at $west_x um"
}
place_macro -macro_name [lindex $regfiles 0] -location [list $west_x $regfile_y] -orientation MY
place_macro -macro_name [lindex $regfiles 1] -location [list $east_x $regfile_y] -orientation R0

# Report the row
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts [format "macros: %-20s %-3s x %8.3f .. %8.3f  y %7.3f .. %7.3f  %s" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getPlacementStatus]]
  }
}
