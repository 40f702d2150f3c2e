# Port budgets and repair after the clock tree

# Count the port budgets from the built tree
# The SDC's at_mean_arrival reads the tree's register arrivals only once the tree exists, so the
# constraints are read again here before timing repair (the flow's own repair after the tree is off).
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/flow.sdc

# Repair setup and hold at both corners
estimate_parasitics -placement
repair_timing_helper

# Legalize what repair moved
detailed_placement
check_placement -verbose
