# scan_en paths at one corner

# SCAN_CORNER: SS, TT or FF; SCAN_ODB: the routed database; SCAN_SPEF: its extracted wires (sign-off's);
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
read_spef $::env(SCAN_SPEF)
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

# Collect each endpoint's worst path, for setup and for hold
set endpoints [dict create]
foreach {check delay} {setup max hold min} {
  set count 0
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path_end slack]
    if {![dict exists $endpoints $name]} {
      dict set endpoints $name [dict create class [class_of $pin] setup "" hold "" clock ""]
    }
    dict set endpoints $name $check $slack
    dict set endpoints $name clock [get_name [get_property $path_end endpoint_clock]]
    incr count
  }
  puts "scan_en_paths $corner: $count $check endpoints"
  if {$count == 0} {
    fail "no $check path from scan_en"
  }
}

# Write every endpoint
file mkdir $out
set table [open $out/scan_en_$corner.tsv w]
puts $table "endpoint\tclass\tclock\tsetup_ps\thold_ps"
dict for {name fields} $endpoints {
  puts $table [join [list $name [dict get $fields class] [dict get $fields clock] \
    [dict get $fields setup] [dict get $fields hold]] "\t"]
}
close $table

# Write the worst of each class
set summary [open $out/scan_en_$corner.txt w]
puts $summary "scan_en at $corner, shift constraints ([file tail $::env(SCAN_SDC)]), wires [file tail $::env(SCAN_SPEF)]"
puts $summary [format "%-16s %-9s %9s %12s %-40s %12s %-40s" class clock endpoints "setup (ps)" "at" "hold (ps)" "at"]
set missing 0
foreach class {scan_flip_flop clock_gate memory register} {
  foreach clock {clk_core clk_ring} {
    set count 0
    set worst [dict create setup {} hold {}]
    dict for {name fields} $endpoints {
      if {[dict get $fields class] ne $class || [dict get $fields clock] ne $clock} {
        continue
      }
      incr count
      foreach check {setup hold} {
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
    foreach check {setup hold} {
      set held [dict get $worst $check]
      lappend row [expr {$held eq "" ? "none" : [format %.1f [lindex $held 0]]}] [lindex $held 1]
    }
    puts $summary [format "%-16s %-9s %9d %12s %-40s %12s %-40s" {*}$row]
  }
}
close $summary
puts [exec cat $out/scan_en_$corner.txt]
if {$missing > 0} {
  fail "$missing endpoint checks without a path"
}
puts "scan_en_paths $corner: [dict size $endpoints] endpoints written to $out"
