# pcon timing model for one corner

set corner $::env(VIEWS_CORNER)

# Load only this corner's Liberty
# With several corners in one session the fast model takes the slow clock-to-output, which hides hold at the chip.
source [file join [file dirname [info script]] views_corners.tcl]
read_corner_liberty [list $corner]
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Time the functional mode as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(VIEWS_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# Nets that were timed while the SDC was read keep their reduced model until the SPEF is read once more.
read_spef $::env(VIEWS_SPEF)

# Report the slack behind the model
report_wns
report_tns
report_worst_slack -min

write_timing_model -library_name pcon_$corner -cell_name pcon $::env(VIEWS_OUT)
utl::info FLW 995 "Wrote the $corner timing model"
