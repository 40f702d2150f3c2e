# Handshake flags' reset from the synchronizer's second stage

set flag_ports {sample_ready desc_ready pred_valid}
set tree_name core_reset_tree

# Stop on a fault that leaves nothing to check
proc fail {text} {
  puts "check_reset_flags: FAIL $text"
  exit 1
}

# Find the driver of a net, or nothing for a port or no net
proc net_driver {net} {
  if {$net eq "" || $net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the one signal input of a buffer or inverter
proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell buffers and inverters by their masters
# HB cells are the kit's hold buffers and CKINVDC cells its clock inverters.
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUFx|HB[0-9]xp)} $name]} {
    return buffer
  }
  if {[regexp {^(INVx|CKINVDCx)} $name]} {
    return inverter
  }
  return other
}

# Name a cell with its master
proc describe {inst} {
  return "[$inst getName] ([[$inst getMaster] getName])"
}

# Measure the Manhattan distance between two pins in um
proc pin_distance {from to} {
  lassign [$from getAvgXY] from_ok from_x from_y
  lassign [$to getAvgXY] to_ok to_x to_y
  if {!$from_ok || !$to_ok} {
    fail "no position for [[$from getInst] getName] or [[$to getInst] getName]"
  }
  return [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / $::dbu}]
}

# Open the database
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail "no database (CHECK_ODB)"
}
puts "check_reset_flags: reading $::env(CHECK_ODB)"
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $::env(CHECK_ODB)"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the second stage
# The database keeps the netlist's escapes in the name: u_core_rst_sync.sync_q\[1\]$_DFF_P_.
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core_rst_sync\.sync_q\\?\[1\\?\]} [$inst getName]]} {
    lappend stages $inst
  }
}
if {[llength $stages] != 1} {
  fail "[llength $stages] instances named u_core_rst_sync.sync_q\[1\], expected one"
}
set stage [lindex $stages 0]

# Find its output net
set outputs {}
foreach iterm [$stage getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend outputs $iterm
  }
}
if {[llength $outputs] != 1} {
  fail "[describe $stage] drives [llength $outputs] nets, expected one"
}
set stage_output [lindex $outputs 0]
set reset_net [$stage_output getNet]
set stage_pin [[$stage_output getMTerm] getName]
puts "check_reset_flags: second stage [describe $stage] drives net [$reset_net getName] from $stage_pin"

# Refuse ports and other drivers on the net
foreach bterm [$reset_net getBTerms] {
  fail "port [$bterm getName] is on the second stage's net [$reset_net getName]"
}
foreach iterm [$reset_net getITerms] {
  if {$iterm ne $stage_output && [$iterm isOutputSignal]} {
    fail "[describe [$iterm getInst]] also drives the second stage's net [$reset_net getName]"
  }
}

# Check each flag's gate
# The accounted dictionary holds the loads of the second stage's net that belong to a flag.
set faults {}
set accounted [dict create]
set summary {}
foreach port $flag_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $port or no net on it"
  }

  # Walk back from the port through the output buffers
  set net [$bterm getNet]
  set gate ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      fail "nothing drives $port at net [$net getName]"
    }
    if {[cell_kind [$driver getInst]] ne "buffer"} {
      set gate [$driver getInst]
      break
    }
    set input [cell_input [$driver getInst]]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      fail "buffer [describe [$driver getInst]] before $port has no input net"
    }
    set net [$input getNet]
  }
  if {$gate eq ""} {
    fail "no gate within 16 buffers of $port"
  }

  # Find the inputs that take the second stage, directly or through one inverter
  set inputs {}
  set takes {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend inputs $iterm
    if {[$iterm getNet] eq $reset_net} {
      lappend takes [list $iterm ""]
      continue
    }
    set source [net_driver [$iterm getNet]]
    if {$source eq "" || [cell_kind [$source getInst]] ne "inverter"} {
      continue
    }
    set inverter_input [cell_input [$source getInst]]
    if {$inverter_input ne "" && [$inverter_input getNet] eq $reset_net} {
      lappend takes [list $iterm [$source getInst]]
    }
  }
  if {[llength $inputs] < 2} {
    lappend faults "$port's gate [describe $gate] has [llength $inputs] inputs, expected its register and the reset"
    continue
  }
  if {[llength $takes] > 1} {
    lappend faults "$port's gate [describe $gate] takes the second stage on [llength $takes] inputs"
    continue
  }

  # Name the cells between the second stage and a gate that does not take it
  # Only buffers and inverters are followed, up to 16 of them.
  if {[llength $takes] == 0} {
    set found 0
    foreach iterm $inputs {
      set cells {}
      set source [net_driver [$iterm getNet]]
      while {$source ne "" && [$source getInst] ne $stage && [cell_kind [$source getInst]] ne "other" && [llength $cells] < 16} {
        set cells [linsert $cells 0 [$source getInst]]
        set input [cell_input [$source getInst]]
        set source ""
        if {$input ne ""} {
          set source [net_driver [$input getNet]]
        }
      }
      if {$source eq "" || [$source getInst] ne $stage} {
        continue
      }
      set found 1
      dict set accounted [[lindex $cells 0] getName] 1
      set names [lmap cell $cells {describe $cell}]
      lappend faults "$port's gate [describe $gate] pin [[$iterm getMTerm] getName] takes the second stage through [join $names {, }]"
    }
    if {!$found} {
      lappend faults "$port's gate [describe $gate] takes no input from the second stage"
    }
    continue
  }

  # Hold the polarity inverter to this one gate
  lassign [lindex $takes 0] pin inverter
  if {$inverter eq ""} {
    dict set accounted [$gate getName] 1
    set through "directly"
  } else {
    dict set accounted [$inverter getName] 1
    set through "through inverter [describe $inverter]"
    foreach iterm [[$pin getNet] getITerms] {
      if {$iterm ne $pin && ![$iterm isOutputSignal]} {
        lappend faults "polarity inverter [describe $inverter] of $port also drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set distance [pin_distance $stage_output $pin]
  lappend summary [format "%s: gate %s pin %s, %s, %.2f um" $port [describe $gate] [[$pin getMTerm] getName] $through $distance]
}

# Sort the other loads of the second stage's net
set buffers {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {$iterm eq $stage_output || [dict exists $accounted [$inst getName]]} {
    continue
  }
  if {[cell_kind $inst] eq "buffer"} {
    lappend buffers $inst
    continue
  }
  lappend faults "[describe $inst] pin [[$iterm getMTerm] getName] hangs on the second stage's net [$reset_net getName]"
}

# Hold the fan-out tree to its one buffer
set tree_loads 0
if {[llength $buffers] == 0} {
  lappend faults "no fan-out buffer $tree_name on the second stage's net [$reset_net getName]"
} elseif {[llength $buffers] > 1} {
  set names [lmap buffer $buffers {describe $buffer}]
  lappend faults "[llength $buffers] fan-out buffers on the second stage's net [$reset_net getName]: [join $names {, }]"
} elseif {[[lindex $buffers 0] getName] ne $tree_name} {
  lappend faults "the fan-out buffer on the second stage's net is [describe [lindex $buffers 0]], not $tree_name"
} else {
  foreach iterm [[lindex $buffers 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set tree_loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$tree_loads < 1} {
    lappend faults "fan-out buffer $tree_name drives nothing"
  }
}

# Report
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "check_reset_flags: FAIL $fault"
  }
  exit 1
}
foreach line $summary {
  puts "check_reset_flags: $line"
}
puts "check_reset_flags: fan-out buffer [describe [lindex $buffers 0]] drives $tree_loads pins"
puts "check_reset_flags: PASS [$stage getName] $stage_pin drives the three flags' gates and $tree_name only"
