# Distance from each port's pin to its first or last cell

# PORTS_ODB: the database; PORTS_OUT: the table to write (tab separated)
source [file join [file dirname [info script]] port_cells.tcl]
foreach name {PORTS_ODB PORTS_OUT} {
  if {![info exists ::env($name)]} {
    puts "port distances: FAIL $name is not set"
    exit 1
  }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PORTS_ODB)
set block [[$db getChip] getBlock]

# Write the table
set rows [port_cells $block]
set channel [open $::env(PORTS_OUT) w]
puts $channel "# port\tdirection\tkind\tcell\tmaster\tdistance_um\tcells_on_net"
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel

# Summarize each class: count, mean, largest
foreach class {{input signal} {output signal} {input clock}} {
  set count 0
  set sum 0.0
  set most 0.0
  set most_port -
  foreach row $rows {
    lassign $row port direction kind cell master distance
    if {[list $direction $kind] ne $class || $distance eq "-"} {
      continue
    }
    incr count
    set sum [expr {$sum + $distance}]
    if {$distance > $most} {
      set most $distance
      set most_port $port
    }
  }
  if {$count > 0} {
    puts [format "port distances: %-14s %3d ports, mean %6.1f um, largest %6.1f um at %s" \
            [join $class] $count [expr {$sum / $count}] $most $most_port]
  }
}
puts "port distances: table in $::env(PORTS_OUT)"
