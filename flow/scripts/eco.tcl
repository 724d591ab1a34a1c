# pcon timing ECO on the routed database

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

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(PCON_SDC)

# Parasitics of the routed wires from sign-off's extraction
# The timing run ahead of the ECO extracts each sign-off corner from the routed layout. The flow's slow corner reads
# the SS extraction and its fast corner the FF one, so that repair sees the slack that sign-off sees. Extraction in
# this session would drop the router's patches from the database; the ECO variant's own final report extracts the
# result again.
#
# Read the constraints again with the tree built, once the parasitics are in
# The SDC takes each port budget's reference pin from the clock arrivals as they stand when it is read. Sign-off reads
# it after the extraction; read only before it, the session took its reference pins from the tree without wires,
# counted an input budget from 679.3 ps at SS and read -22.1 ps of setup from tx_ready where sign-off read +2.4 ps at
# worst (run full-3). Read only after the extraction, the timer stopped on a reference pin (ORD-2018).
source [file join [file dirname [info script]] eco_repair.tcl]
read_extraction

proc report_slack {stage} {
  puts "Slack $stage"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

report_slack "before the ECO"

# Register clock pins over the clock-pin slew limit at TT, as the first session of the ECO listed them
set pin_list $::env(RESULTS_DIR)/5_4_eco_clock_pins.txt
if {![file exists $pin_list]} {
  utl::error FLW 989 "No list of slow clock pins: $pin_list"
}
set slow_clock_pins {}
set in [open $pin_list]
foreach line [split [read $in] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  set pin [get_pins -quiet [lindex $line 0]]
  if {![llength $pin]} {
    utl::error FLW 990 "Clock pin [lindex $line 0] of the list is not in the design"
  }
  lappend slow_clock_pins $pin
}
close $in
utl::info FLW 995 "[llength $slow_clock_pins] register clock pins to buffer for slew at TT"

# A routed database that meets setup and hold at every corner, with no slew or load over its limit and no register
# clock pin over the limit above, passes through unchanged, so that its wires and fill stay as the router left them.
set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
utl::info FLW 986 [format "Before the ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load violations" \
  [expr {$worst_setup * 1e12}] [expr {$worst_hold * 1e12}] $slew_misses $cap_misses]
if {$worst_setup >= 0 && $worst_hold >= 0 && $slew_misses == 0 && $cap_misses == 0 && ![llength $slow_clock_pins]} {
  utl::info FLW 987 "Nothing to repair: the routed database passes through the ECO unchanged"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  exit
}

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
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getLocation]]
}
# and every signal net's pins, so that only the nets whose pins change or move lose their wires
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
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# A buffer next to each group of slow clock pins
# The pins are grouped by clock net and by place (within 20 um of a group's first pin), so that each buffer drives
# short wires. A buffer at the middle of pins spread over 100 um left them over 130 ps at the tree stage of full-3.
set micron [$block getDbUnitsPerMicron]
set clock_groups {}
foreach pin $slow_clock_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set found -1
  set index 0
  foreach group $clock_groups {
    lassign $group group_net group_x group_y
    if {$group_net eq [$net getName] && abs($x - $group_x) + abs($y - $group_y) <= 20 * $micron} {
      set found $index
      break
    }
    incr index
  }
  if {$found < 0} {
    lappend clock_groups [list [$net getName] $x $y [list $iterm]]
  } else {
    set group [lindex $clock_groups $found]
    lset clock_groups $found 3 [concat [lindex $group 3] [list $iterm]]
  }
}
set clock_buffers 0
foreach group $clock_groups {
  lassign $group net_name _ _ iterms
  incr clock_buffers
  set name eco_clock_buffer_$clock_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 992 "Clock buffers added for slew: $clock_buffers, driving [llength $slow_clock_pins] register clock pins"

# Estimate the new nets' wires under the extraction
# With placement estimates as the session's parasitics, the resizer estimates every net that it creates or changes,
# and the extraction, read again over them, keeps every routed net as extracted. Without them this round timed its
# new nets with no wire: full-8's first round read +11.2 ps after repair and -16.7 ps once routed (run eco-8).
estimate_parasitics -placement
read_extraction
report_slack "with the extraction over the placement estimates"

# Repair on the extracted parasitics
# Hold repair keeps 10 ps of setup slack in hand, since its new nets are timed on estimates until they are routed:
# with no setup margin it left 3.1 ps on full-2's database (run eco-2).
set ::env(SETUP_SLACK_MARGIN) 10
repair_design_helper
repair_setup_on_extraction read_extraction 4
repair_timing_helper -hold
report_slack "after repair, new nets estimated"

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

# Take out the wires of every net with a pin on a new, resized or moved cell, or whose pins changed; every other
# wire stays, and eco_route.tcl draws the changed nets against the kept ones
# Until run eco-6 this round took out every signal net's wires (7,454 s of detailed route in full-4): the routes that
# kept the unchanged wires (full-3's first ECO, eco-4) had stopped in the router's third pass with DRT-1231, after
# about 360 M1 and 510 M2 spacing violations that they could not clear, most of them on kept wires of the clock
# tree's non-default-rule nets. The tree carries no such rule since run ndr-2.
set changed_insts $free
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $changed_insts $inst] < 0} {
    if {[$inst getLocation] ne [lindex [dict get $before $name] 2]} {
      lappend changed_insts $inst
    }
  }
}
set stripped_nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stripped_nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set stripped_nets $name 1
  }
}
set stripped 0
dict for {name _} $stripped_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
utl::info FLW 982 "Wires removed from $stripped of [dict size $stripped_nets] changed nets; every other wire stays"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# The placed database keeps the global routes as guides; eco_route.tcl draws the wires from it, and can run again
# alone
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
