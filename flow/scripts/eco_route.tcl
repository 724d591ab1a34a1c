# pcon timing ECO: detailed route of the placed ECO database, then the fill
#
# eco.tcl leaves the repaired and legalised database as 5_4_eco_placed.odb, with the wires of the changed nets taken
# out and their global routes kept as guides. This session draws those nets against the kept wires, so it can run
# alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_in.sdc
source [file join [file dirname [info script]] kept_wire_cuts.tcl]

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty PCON_ECO_ROUTE_ITERATIONS]} {
  lappend route_args -droute_end_iter $::env(PCON_ECO_ROUTE_ITERATIONS)
}
lappend route_args -drc_report_iter_step 1
set start [clock seconds]
detailed_route {*}$route_args
utl::info FLW 984 "ECO detailed route took [expr {[clock seconds] - $start}] s"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
puts "Slack after the ECO, new wires estimated"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
