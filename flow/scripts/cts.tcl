# pcon timing repair after the clock tree

# Read the constraints again, so clocks propagate and port budgets count from the tree
set ::clock_tree_built 1
source $::env(PCON_SDC)
estimate_parasitics -placement

# Repair setup and hold on the real tree
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Legalize the repair
detailed_placement
utl::info FLW 951 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
