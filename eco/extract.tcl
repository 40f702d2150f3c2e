# Extraction of a patched database with the kit's rules

# ECO_RCX_RULES: the kit's rules, which sign-off reads; the SPEF goes to ECO_SPEF
foreach name {ECO_RCX_RULES} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "eco extract: FAIL, no readable $name"
    exit 1
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "eco extract: $::env(ECO_SPEF) written"
