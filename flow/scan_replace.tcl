# Scan flip-flop replacement

# Find the scan enable
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the flip-flops with a scan twin
# The reset synchronizers stay plain flip-flops outside the chains: no ASAP7 scan flip-flop can
# replace them without putting the scan multiplexer into the reset path.
set replaced {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  if {[regexp {^u_(core|ring)_rst_sync[./]} [$inst getName]]} {
    continue
  }
  lappend replaced [list $inst [$db findMaster SDFHx${drive}_$flavor]]
}

# Replace each by its twin under the same name, on the same nets
foreach entry $replaced {
  lassign $entry inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Report the flip-flops left outside the chains
set kept {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend kept "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "scan_replace: [llength $replaced] flip-flops replaced by scan flip-flops, [llength $kept] kept"
foreach line $kept {
  puts "scan_replace:   kept $line"
}
