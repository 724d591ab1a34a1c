# Probe of the first ECO round's timing session (record eco-probe-1): what the session reads for a net that its
# repair splits with a buffer, against what the routed result gives.
#
# It loads the first round's input database with sign-off's SS and FF extraction of it, as eco.tcl does, reports the
# hold path to u_rate_buffer/fill_level[4]/SI at the fast corner, then inserts a BUFx2 SLVT at the place where the
# round's repair_design put wire11261 on the same net, and reports the path and both nets again. Run from the
# repository, with the first round's databases of the run under study in WORK_HOME's eco1 results:
#
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=WORK NUM_CORES=1 FLOW_VARIANT=eco1 run \
#     RUN_SCRIPT=$PWD/runs/probes/eco_split_parasitics.tcl PCON_ECO_SPEF_DIR=build/signoff/pre-eco/parasitics
#
# It changes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set ::clock_tree_built 1
source $::env(PCON_SDC)
read_spef -corner slow [file join $::env(PCON_ECO_SPEF_DIR) SS.spef]
read_spef -corner fast [file join $::env(PCON_ECO_SPEF_DIR) FF.spef]
source $::env(PCON_SDC)

set si [get_pins {u_rate_buffer/fill_level[4]$_SDFF_PP0_/SI}]
set split_net {u_rate_buffer/_0177_}
puts "=== as read: hold path at the fast corner"
report_checks -path_delay min -corner fast -to $si -fields {cap slew fanout net} -digits 4
report_net -corner fast -digits 4 $split_net

# Where the round's repair put its buffer on this net
set placed [odb::dbDatabase_create]
odb::read_db $placed $::env(RESULTS_DIR)/5_4_eco_placed.odb
set repair_buffer [[[$placed getChip] getBlock] findInst wire11261]
if {$repair_buffer eq "NULL"} {
  utl::error FLW 960 "No wire11261 in the placed database of the round"
}
set location [$repair_buffer getLocation]
puts "wire11261 [[$repair_buffer getMaster] getName] at $location"

# The same buffer, driving every load of the net, inserted in this session
set loads {}
foreach iterm [[[ord::get_db_block] findNet $split_net] getITerms] {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins $name]
  }
}
if {[llength $loads] == 0} {
  utl::error FLW 961 "No load on $split_net"
}
insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $loads -buffer_name probe_wire -net_name probe_net \
  -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
puts "=== after the buffer: hold path at the fast corner, with the parasitics as read"
report_checks -path_delay min -corner fast -to $si -fields {cap slew fanout net} -digits 4
report_net -corner fast -digits 4 $split_net
foreach net [get_nets probe_net*] {
  report_net -corner fast -digits 4 [get_full_name $net]
}
