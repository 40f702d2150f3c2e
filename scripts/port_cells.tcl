# Port cells and their distances from the pins

# The cell that each port meets first: an input's or a clock's load, an output's driver. A port
# net with more than one load or no driver gives the nearest of its cells, so that a port left
# without its buffer still reads far. The distance is Manhattan, from the pin's centre to the
# cell's centre, in um.
proc port_cells {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set direction [string tolower [$bterm getIoType]]
    set kind [expr {[$bterm getSigType] eq "CLOCK" || [string match clk_* [$bterm getName]] ? "clock" : "signal"}]
    set best ""
    set best_distance 0.0
    set cells 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {!$wanted} {
          continue
        }
        incr cells
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        set distance [expr {(abs(([$cell xMin] + [$cell xMax]) / 2.0 - $pin_x) \
                            + abs(([$cell yMin] + [$cell yMax]) / 2.0 - $pin_y)) / $dbu}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      lappend rows [list [$bterm getName] $direction $kind - - - 0]
    } else {
      lappend rows [list [$bterm getName] $direction $kind [$best getName] [[$best getMaster] getName] \
                      [format %.2f $best_distance] $cells]
    }
  }
  return $rows
}
