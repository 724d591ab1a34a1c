# pcon hand-off constraints in a fresh timing session

source [file join [file dirname [info script]] views_corners.tcl]
source [file join [file dirname [info script]] views_paths.tcl]

set corners {SS FF TT}
read_corner_liberty $corners
read_verilog $::env(VIEWS_NETLIST)
link_design pcon

# Time recovery, removal and clock gating as sign-off does
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the constraints between two markers, so that the checker can find every message about them
puts "VIEWS constraints start $::env(VIEWS_SDC)"
read_sdc $::env(VIEWS_SDC)
puts "VIEWS constraints end"

read_corner_parasitics $corners $::env(VIEWS_SPEF)

report_worst_slack -max
report_worst_slack -min
write_path_figures $::env(VIEWS_FIGURES) $corners
