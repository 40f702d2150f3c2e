# Threshold-voltage share of the placed cells
#
# usage: CHECK_ODB=final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl

set slvt_limit 28.0

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "check_vt_share: FAIL no database (CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)

# Count standard cells by flavour, physical-only cells aside
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    puts "check_vt_share: FAIL unknown cell $name"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "check_vt_share: FAIL no standard cells"
  exit 1
}

# Report each flavour and hold SLVT to its limit
dict for {flavour count} $counts {
  puts [format "check_vt_share: %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt > $slvt_limit} {
  puts [format "check_vt_share: FAIL SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt $total $slvt_limit]
  exit 1
}
puts [format "check_vt_share: PASS SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt $total $slvt_limit]
