# pcon timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(PCON_SDC)

# Parasitics of the routed wires from the final report's extraction
# Extraction in this session would drop the router's patches from the database, so the ECO reads the SPEF that the
# main run's final report wrote, and the ECO variant's own final report extracts the result again. The SPEF is read
# for each corner, since a single read leaves the fast corner, where hold is repaired, on estimates.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(PCON_ECO_SPEF)
}

proc report_slack {stage} {
  puts "Slack $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

report_slack "before the ECO"

# Keep the global routes of unchanged nets
# Fill comes out so that new cells find room, and goes back after routing, in the same order as the main run.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Note every cell's master and placement status
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# Repair on the extracted parasitics
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Lock every cell that kept its footprint
# Repair moves no existing cell, and a Vt swap keeps the footprint and the pins, so its wires stay. New and resized
# cells are the only ones left free.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

set added 0
set resized 0
set swapped 0
set locked {}
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
    lappend free $inst
    continue
  }
  lassign [dict get $before $name] old_master status
  if {$master ne $old_master} {
    if {[footprint $master] ne [footprint $old_master]} {
      incr resized
      lappend free $inst
      continue
    }
    incr swapped
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 983 "Repair added $added cells, resized $resized and swapped the Vt of $swapped"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Strip the wires of every net on a new or resized cell, so that detailed route draws them again
set touched {}
foreach inst $free {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 982 "Wires removed from [dict size $touched] nets on new and resized cells"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Keep the placed database with its guides, so that the route can be run again alone
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb

# Route the stripped nets and put the fill back
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {[env_var_exists_and_non_empty PCON_ECO_ROUTE_ITERATIONS]} {
  lappend route_args -droute_end_iter $::env(PCON_ECO_ROUTE_ITERATIONS)
}
set start [clock seconds]
detailed_route {*}$route_args
utl::info FLW 984 "ECO detailed route took [expr {[clock seconds] - $start}] s"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -placement
report_slack "after the ECO, new wires estimated"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
