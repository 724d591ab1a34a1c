# pcon stand-alone constraints for one mode

source [file join [file dirname [info script]] views_corners.tcl]
source [file join [file dirname [info script]] views_paths.tcl]

set corners {SS FF TT}
set mode $::env(VIEWS_MODE)
read_corner_liberty $corners
read_db $::env(VIEWS_ODB)
read_corner_parasitics $corners $::env(VIEWS_SPEF)

# Time recovery, removal and clock gating as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the mode's constraints as sign-off reads them, with the tree built
# The port budgets are placed from the mean register clock arrival over all three corners, so one file serves them all.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
puts "Reading $::env(VIEWS_SOURCE_SDC) for $mode"
read_sdc $::env(VIEWS_SOURCE_SDC)

# Read the parasitics again
# The constraints time the design while they are read, and a load set before that is timed wrongly until then.
read_corner_parasitics $corners $::env(VIEWS_SPEF)

# Record what the source constraints give, for the check of the written file
report_worst_slack -max
report_worst_slack -min
write_path_figures $::env(VIEWS_FIGURES) $corners
if {[info exists ::env(VIEWS_CLOCKS)]} {
  write_clock_figures $::env(VIEWS_CLOCKS)
}

write_sdc -no_timestamp $::env(VIEWS_OUT)
utl::info FLW 996 "Wrote the $mode constraints with every reference resolved"
