# pcon timing ECO, second round: repair on the routed ECO database, keeping every wire that did not change
#
# The first round (eco.tcl, eco_route.tcl) repairs the main run against the extraction of the main run, and its new
# nets are timed there without wires. This round reads sign-off's extraction of the first round's result, repairs
# what is left, and takes out only the wires of nets whose pins changed or moved, so that the detailed route draws
# those nets alone against the kept wires. A database with nothing to repair passes through unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc

# Rename cloned gates whose names hold a '/', as the clock tree stage does since run eco-8
# A database built before then keeps them, and its extraction, which this round reads, cannot annotate them.
source [file join [file dirname [info script]] flat_names.tcl]

# Stop on a net with a non-default rule
# The router checks a kept wire against its net's rule and reads the clock tree's kept wires, which it drew under the
# rule, as spacing violations to the rails (1,150 after the first pass in full-4), and it draws new wires against a
# rule net at the layer's own spacing once the rule is off. The tree is built without rules since run ndr-2.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 896 "Net [$net getName] has the non-default rule [[$net getNonDefaultRule] getName]; build the tree again with -apply_ndr none"
  }
}

set ::clock_tree_built 1
source $::env(PCON_SDC)

# Parasitics of the routed wires from sign-off's extraction of each repair corner
source [file join [file dirname [info script]] eco_repair.tcl]
read_extraction

proc report_slack {stage} {
  puts "Slack $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

report_slack "before the second round"

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 966 [format "Before the second round: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
  [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}] $slew_misses $cap_misses]
if {$worst_setup >= 0 && $worst_hold >= 0 && $slew_misses == 0 && $cap_misses == 0} {
  utl::info FLW 967 "Nothing to repair: the routed database passes through the second round unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# Fill comes out so that new cells find room, and goes back after routing
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Placement estimates under the extraction
# The resizer estimates the wires of the nets that it creates or changes only when the session's parasitics come from
# the placement. The first round read sign-off's extraction alone, so it timed its new nets without wire: a slew
# buffer that it added, driving 56 loads, reached 329 ps at FF once routed (run full-3), over the 320 ps limit.
# Here the placement estimates come first, and the extraction then replaces them on every routed net; the resizer
# estimates the nets that it changes.
estimate_parasitics -placement
read_extraction
report_slack "with the extraction over the placement estimates"

# Every cell's master, status and place, and every signal net's pins, before the repair
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair, keeping 10 ps of setup in hand for the new wires, as the first round does
# Only threshold-voltage swaps and upsizing: every move that buffers a net builds its tree from the global route,
# which this round's incremental route does not hold for every net. With pin swaps and buffer removal off, the buffer
# move stopped this round with RSZ-0074 on u_frl_packer/u_scheduler/_0187_ (a trial on the database of run full-6).
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(SETUP_MOVE_SEQUENCE) "vt_swap,sizeup"
repair_design_helper
repair_setup_on_extraction read_extraction 4
repair_timing_helper -hold
report_slack "after repair, new and changed nets estimated"

# Lock every cell that kept its footprint, so that only new and resized cells move
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}
set added 0
set resized 0
set swapped 0
set locked {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    incr added
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $before $name] old_master status
  if {$master ne $old_master} {
    if {[footprint $master] ne [footprint $old_master]} {
      incr resized
      lappend changed_insts $inst
      continue
    }
    incr swapped
  }
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed 0
dict for {name _} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 968 "Repair added $added cells, removed $removed, resized $resized and swapped the Vt of $swapped"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Cells that legalisation moved, beside the new and resized ones
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $changed_insts $inst] < 0} {
    if {[$inst getLocation] ne [lindex [dict get $before $name] 2]} {
      incr moved
      lappend changed_insts $inst
    }
  }
}
if {$moved} {
  utl::warn FLW 969 "Legalisation moved $moved locked or unchanged cells; their nets are routed again"
}

# Take out the wires of every net with a pin on a changed cell, or whose pins changed
set stripped {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stripped [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set stripped $name 1
  }
}
set destroyed 0
dict for {name _} $stripped {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 970 "Wires removed from $destroyed of [dict size $stripped] changed nets; every other wire stays"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
source [file join [file dirname [info script]] kept_wire_cuts.tcl]

# Detailed route of the changed nets against the kept wires, with a violation report after every pass
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set start [clock seconds]
detailed_route {*}$route_args
utl::info FLW 971 "Second-round detailed route took [expr {[clock seconds] - $start}] s"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
