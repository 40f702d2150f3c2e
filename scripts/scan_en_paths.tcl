# scan_en paths at one corner

# SCAN_CORNER: SS, TT or FF; SCAN_ODB: the database; SCAN_SPEF: its extracted wires (sign-off's), or
# empty for the placement estimate;
# SCAN_SDC: the shift constraints; SCAN_OUT: the folder for scan_en_CORNER.tsv (every endpoint, its
# class and its setup and hold slack) and scan_en_CORNER.txt (the worst of each class).
set corner $::env(SCAN_CORNER)
set out $::env(SCAN_OUT)
proc fail {text} {
  puts "scan_en_paths $::corner: FAIL, $text"
  exit 1
}

# Load the corner's Liberty alone
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
  fail "unknown corner '$corner', expected one of [dict keys $lists]"
}
foreach library [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SCAN_ODB)
puts "scan_en_paths $corner: database read"

# Read the shift constraints with the tree built, and the wires
set ::clock_tree_built 1
source $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(SCAN_SPEF)] ? $::env(SCAN_SPEF) : ""}]
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
puts "scan_en_paths $corner: constraints and wires read"

# Sort an endpoint by the pin that scan_en reaches
proc class_of {pin} {
  set inst [$pin instance]
  set master [get_name [$inst liberty_cell]]
  set port [get_name [$pin port]]
  if {[string match SDF* $master] && $port eq "SE"} {
    return scan_flip_flop
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  if {[string match fake* $master]} {
    return memory
  }
  return register
}

# Collect each endpoint's worst path, for setup and hold from its own clock, and for setup from
# the other clock
set checks {setup hold other}
set endpoints [dict create]
# Ask for several paths an endpoint, since both clocks' launches reach it through the same pins
foreach delay {max min} {
  set count [dict create setup 0 hold 0 other 0]
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 1000000 -endpoint_path_count 64] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set capture [get_name [get_property $path_end endpoint_clock]]
    set launch [get_name [get_property $path_end startpoint_clock]]
    if {$launch ne $capture} {
      set check [expr {$delay eq "max" ? "other" : "cross_hold"}]
    } else {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    }
    if {$check eq "cross_hold"} {
      fail "hold path from $launch into $name, which the shift constraints cut between the clocks"
    }
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [dict create class [class_of $pin] clock $capture setup "" hold "" other ""]
    }
    set held [dict get $endpoints $name $check]
    set slack [get_property $path_end slack]
    if {$held eq "" || $slack < $held} {
      dict set endpoints $name $check $slack
    }
    dict incr count $check
  }
  dict for {check number} $count {
    if {($delay eq "max") == ($check ne "hold")} {
      puts "scan_en_paths $corner: $number $check paths"
    }
  }
}
if {[dict size $endpoints] == 0} {
  fail "no path from scan_en"
}

# Write every endpoint
file mkdir $out
set table [open $out/scan_en_$corner.tsv w]
puts $table "endpoint\tclass\tclock\tsetup_ps\thold_ps\tother_clock_setup_ps"
dict for {name fields} $endpoints {
  puts $table [join [list $name [dict get $fields class] [dict get $fields clock] \
    [dict get $fields setup] [dict get $fields hold] [dict get $fields other]] "\t"]
}
close $table

# Write the worst of each class
set summary [open $out/scan_en_$corner.txt w]
puts $summary "scan_en at $corner, shift constraints ([file tail $::env(SCAN_SDC)]), wires [expr {$spef eq "" ? "placement estimate" : [file tail $spef]}]"
puts $summary "slack in ps: setup and hold from the register's own clock, setup from the other clock"
puts $summary [format "%-15s %-9s %6s  %-46s  %-46s  %-46s" class clock count setup hold "other clock"]
set missing 0
foreach class {scan_flip_flop clock_gate memory register} {
  foreach clock {clk_core clk_ring} {
    set count 0
    set worst [dict create setup {} hold {} other {}]
    dict for {name fields} $endpoints {
      if {[dict get $fields class] ne $class || [dict get $fields clock] ne $clock} {
        continue
      }
      incr count
      foreach check $checks {
        set slack [dict get $fields $check]
        if {$slack eq ""} {
          incr missing
          puts "scan_en_paths $corner: no $check path to $name"
          continue
        }
        set held [dict get $worst $check]
        if {$held eq "" || $slack < [lindex $held 0]} {
          dict set worst $check [list $slack $name]
        }
      }
    }
    if {$count == 0} {
      continue
    }
    set row [list $class $clock $count]
    foreach check $checks {
      set held [dict get $worst $check]
      lappend row [expr {$held eq "" ? "none" : [format "%+8.1f %s" [lindex $held 0] [lindex $held 1]]}]
    }
    puts $summary [format "%-15s %-9s %6d  %-46s  %-46s  %-46s" {*}$row]
  }
}
close $summary
puts [exec cat $out/scan_en_$corner.txt]
if {$missing > 0} {
  fail "$missing endpoint checks without a path"
}
puts "scan_en_paths $corner: [dict size $endpoints] endpoints written to $out"
