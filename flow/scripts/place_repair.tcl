# pcon setup repair after detailed placement

# Repair setup only, since hold waits for the clock tree
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

# Legalize the repaired cells
detailed_placement
utl::info FLW 941 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_tns
