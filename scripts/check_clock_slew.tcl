# Clock-path slew at one corner and mode

# Report progress and failures
set scene "?"
proc fail {text} {
  puts "check_clock_slew: $::scene: FAIL $text"
  exit 1
}
proc note {text} {
  puts "check_clock_slew: $::scene: $text"
}

# Take the settings
foreach name {CHECK_CORNER CHECK_MODE CHECK_SDC CHECK_LIMIT_SDC CHECK_LIBS CHECK_ODB CHECK_SPEF CHECK_PART} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "no $name given"
  }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set scene "$corner $mode"
set spef $::env(CHECK_SPEF)

# Check the input files
foreach {what file} [list database $::env(CHECK_ODB) SDC $::env(CHECK_SDC) parasitics $spef] {
  if {![file readable $file]} {
    fail "no $what $file"
  }
}

# Read the clock-path limit from the flow's SDC
# Only a plain number is taken, in the SDC's time unit. Where several lines set one, the tightest
# binds, and a limit on some clocks is applied to all of them.
set limit_sdc $::env(CHECK_LIMIT_SDC)
if {[catch {open $limit_sdc} channel]} {
  fail "cannot read $limit_sdc"
}
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set limit ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
  if {[lindex $words 0] ne "set_max_transition" || "-clock_path" ni $words} {
    continue
  }
  set value [lindex [lsearch -all -inline -not -glob [lrange $words 1 end] -*] 0]
  if {![string is double -strict $value] || $value <= 0} {
    fail "cannot read the clock-path limit in $limit_sdc: [string trim $line]"
  }
  if {$limit eq "" || $value < $limit} {
    set limit $value
  }
}
if {$limit eq ""} {
  fail "no set_max_transition -clock_path in $limit_sdc"
}

# Load this corner's libraries and the routed database
# The kit's own warnings about timing groups on output pins are left out.
note "reading [llength $::env(CHECK_LIBS)] libraries and $::env(CHECK_ODB)"
suppress_message STA 1212
foreach library $::env(CHECK_LIBS) {
  if {![file readable $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
read_db $::env(CHECK_ODB)

# Convert the limit to picoseconds
set limit_ps [expr {round($limit * [sta::unit_scale time] * 1e18) / 1e6}]

# Read the mode's SDC with sign-off's settings
# The SDC counts its port budgets from the built tree, which times the design before the parasitics
# are read, so they are read after it.
set ::clock_tree_built 1
set corner_roles {SS slow TT typical FF fast}
set role [expr {[dict exists $corner_roles $corner] ? [dict get $corner_roles $corner] : ""}]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
note "reading $::env(CHECK_SDC)"
if {[catch {source $::env(CHECK_SDC)} message]} {
  fail "cannot read $::env(CHECK_SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Read this corner's parasitics
note "reading $spef"
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}

# Time the design before reading slews
note "timing"
sta::worst_slack_cmd max

# List the drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] == 0} {
  fail "cannot read report_parasitic_annotation"
}
set unannotated [dict create]
foreach line [split $text \n] {
  if {[string match " *" $line]} {
    dict set unannotated [string map {\\ {}} [string trim $line]] 1
  }
}

# Find every pin of the clock networks
# The timer's clock network follows each SDC clock from its source through buffers, inverters, clock
# gates and muxes to the register, latch and macro clock pins. Every clock pin of a register, latch
# or macro that no clock reaches is read too, unless it is tied to a constant.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins $pin 1
}
set clock_pins {}
set unclocked 0
set tied 0
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
$pins finish
foreach instance [sta::network_leaf_instances] {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock $pin]} {
      lappend clock_pins $pin
    } elseif {[dict exists $register_pins $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr tied
    } elseif {[dict exists $register_pins $pin]} {
      lappend clock_pins $pin
      incr unclocked
    }
  }
  $pins finish
}
if {[llength $clock_pins] == $unclocked} {
  fail "no clock network found"
}

# Tell a clock gate by its enable check beside a clock-to-output arc
set gate_cells [dict create]
proc is_clock_gate {cell} {
  set name [$cell name]
  if {![dict exists $::gate_cells $name]} {
    set roles [dict create]
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs from] ne "NULL"} {
        dict lappend roles [$arcs role] [[$arcs from] name]
      }
    }
    set gate 0
    if {[dict exists $roles combinational] && [dict exists $roles setup]} {
      foreach from [dict get $roles setup] {
        if {$from in [dict get $roles combinational]} {
          set gate 1
        }
      }
    }
    dict set ::gate_cells $name $gate
  }
  return [dict get $::gate_cells $name]
}

# Name the kind of each pin
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set instance [$pin instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    return "macro clock"
  }
  if {[dict exists $::register_pins $pin]} {
    return "register clock"
  }
  set side [expr {[sta::pin_direction $pin] eq "output" ? "output" : "input"}]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    return "logic $side"
  }
  if {[$cell is_buffer]} {
    return "buffer $side"
  }
  if {[$cell is_inverter]} {
    return "inverter $side"
  }
  if {[is_clock_gate $cell]} {
    return "clock gate $side"
  }
  return "logic $side"
}

# Read the slew at every clock pin
# Each pin keeps its worst late slew over its vertices, rising and falling.
set rows {}
set kinds [dict create]
set no_slew {}
set bare_nets {}
foreach pin $clock_pins {
  set name [sta::get_full_name $pin]
  set kind [pin_kind $pin]
  set cell [expr {[$pin is_top_level_port] ? "port" : [[[$pin instance] cell] name]}]
  if {[$pin is_driver] && [dict exists $unannotated [string map {\\ {}} $name]]
      && ([$pin is_top_level_port] || [$pin net] ne "NULL")} {
    lappend bare_nets $name
  }
  set rise 0.0
  set fall 0.0
  foreach vertex [$pin vertices] {
    set rise [expr {max($rise, [$vertex slew rise max] * 1e12)}]
    set fall [expr {max($fall, [$vertex slew fall max] * 1e12)}]
  }
  if {[llength [$pin vertices]] == 0 || $rise <= 0.0 || $fall <= 0.0} {
    lappend no_slew $name
    continue
  }
  set slew [expr {max($rise, $fall)}]
  lappend rows [list $slew $rise $fall $kind $cell $name]
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind [dict create pins 0 worst 0.0 pin "" over 0]
  }
  dict set kinds $kind pins [expr {[dict get $kinds $kind pins] + 1}]
  if {$slew > [dict get $kinds $kind worst]} {
    dict set kinds $kind worst $slew
    dict set kinds $kind pin $name
  }
  if {$slew > $limit_ps} {
    dict set kinds $kind over [expr {[dict get $kinds $kind over] + 1}]
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
dict for {kind figures} $kinds {
  incr over [dict get $figures over]
}

# Summarize this corner and mode
set lines {}
if {[llength $rows] > 0} {
  lassign [lindex $rows 0] worst_slew - - worst_kind - worst_pin
  lappend lines [format "%s: %d clock pins read, worst %.1f ps at %s (%s), %d over the %.1f ps limit" \
    $scene [llength $rows] $worst_slew $worst_pin $worst_kind $over $limit_ps]
} else {
  lappend lines [format "%s: no clock pin has a slew" $scene]
}
lappend lines [format "  %-18s %6s %9s %6s  %s" kind pins "worst ps" over "worst pin"]
foreach kind {port "buffer input" "buffer output" "inverter input" "inverter output" "clock gate input"
              "clock gate output" "logic input" "logic output" "register clock" "macro clock"} {
  if {[dict exists $kinds $kind]} {
    set figures [dict get $kinds $kind]
    lappend lines [format "  %-18s %6d %9.1f %6d  %s" $kind [dict get $figures pins] [dict get $figures worst] \
      [dict get $figures over] [dict get $figures pin]]
  }
}
if {$unclocked > 0} {
  lappend lines "  $unclocked register clock pins reached by no clock"
}
if {$tied > 0} {
  lappend lines "  $tied register clock pins tied to a constant, not read"
}
foreach {names text} [list $no_slew "no slew at" $bare_nets "no parasitics on the net driven by"] {
  foreach name [lrange $names 0 9] {
    lappend lines "  $text $name"
  }
  if {[llength $names] > 10} {
    lappend lines "  and [expr {[llength $names] - 10}] more"
  }
}
foreach line $lines {
  puts "check_clock_slew: $line"
}

# Write the summary and the worst pins
set part [open $::env(CHECK_PART) w]
puts $part [join $lines \n]
puts $part ""
puts $part [format "  %8s %8s %8s  %-18s %-22s %s" "slew ps" "rise ps" "fall ps" kind cell pin]
foreach row [lrange $rows 0 19] {
  lassign $row slew rise fall kind cell name
  puts $part [format "  %8.1f %8.1f %8.1f  %-18s %-22s %s" $slew $rise $fall $kind $cell $name]
}
puts $part ""
close $part

# Write every pin
if {[info exists ::env(CHECK_PINS)] && $::env(CHECK_PINS) ne ""} {
  set table [open $::env(CHECK_PINS) w]
  puts $table "# pin\tcell\tkind\trise_ps\tfall_ps"
  foreach row $rows {
    lassign $row slew rise fall kind cell name
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" $name $cell $kind $rise $fall]
  }
  close $table
}

# Judge this corner and mode
if {[llength $no_slew] > 0} {
  fail "[llength $no_slew] clock pins without a slew"
}
if {[llength $bare_nets] > 0} {
  fail "[llength $bare_nets] clock nets without parasitics"
}
if {$over > 0} {
  fail [format "%d clock pins over %.1f ps" $over $limit_ps]
}
note [format "PASS, every clock pin within %.1f ps" $limit_ps]
