# Port nets and wires ahead of the timing ECO

# Load the routed, filled database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# Give each port's net the port's name
# The written netlist names a port's net after the port. The clock-tree step buffers each clock port
# at its pin and leaves the port on a new net, so the netlist of run full2 read the buffer's input as
# undriven and the tree's net as driven twice (sign-off's structure check). Renaming fixes the netlist
# and moves no shape.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set holder [$block findNet $name]
  if {$holder ne "NULL"} {
    $holder rename ${name}_tree
  }
  puts "eco_extract: port $name: net [$net getName] renamed $name, net $name renamed ${name}_tree"
  $net rename $name
}

# Write the renamed database, then extract its wires with the kit's rules, as sign-off does
# The extraction drops the router's patches from this session's database, which is therefore
# written first and never after; the ECO reads the database and the wires in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_input.odb
if {![info exists ::env(ECO_RCX_RULES)] || ![file readable $::env(ECO_RCX_RULES)]} {
  error "eco_extract: no readable ECO_RCX_RULES"
}
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "eco_extract: wires written to 5_4_eco_before.spef"
