# pcon timing repair after the clock tree

# Read the constraints again, so clocks propagate and port budgets count from the tree
set ::clock_tree_built 1
source $::env(PCON_SDC)
estimate_parasitics -placement
report_worst_slack -max

# Late arrival of the rising clock edge at a pin, in ps
proc tree_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Nets of one gated branch, through tree buffers but not through other gates
proc branch_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $nets
}

# Clock port at the root of a tree net, traced back through buffers and gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Mean register clock arrival of each domain
set mean_arrival {}
foreach clock_object [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock_object -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [tree_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  dict set mean_arrival [get_name $clock_object] [expr {$total / max($count, 1)}]
}

# Hang each SRAM leaf gate on its own branch, at the tap whose clock reaches it with the registers'
# A leaf gate clocked with the registers gives its enable the full period, and its macro is clocked one gate delay
# later. Every net of the branch is a candidate tap. A new BUFx12 stands at the tap and drives the wire to the gate,
# whose arrival is estimated as the tap's plus 30 ps and 0.002 ps per um squared of that wire. Each um of wire also
# costs 0.2 ps in the choice, because a long feed slows the gate's clock edge and so raises its setup time.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set feed_count 0
foreach gate [$block getInsts] {
  set property [odb::dbStringProperty_find $gate pcon_clock_root]
  if {$property eq "NULL"} {
    continue
  }
  set gate_name [$gate getName]
  set root [$block findNet [$property getValue]]
  if {$root eq "NULL"} {
    utl::error FLW 971 "Clock [$property getValue] of leaf gate $gate_name is gone after the tree"
  }
  set target [dict get $mean_arrival [clock_port $root]]
  lassign [$gate getLocation] gate_x gate_y

  # Pick the tap
  set best ""
  foreach net [branch_nets $root] {
    set driver [$net getFirstOutput]
    set driver_arrival [tree_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$driver_arrival eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
      set estimate [expr {$driver_arrival + 30.0 + 0.002 * $distance * $distance}]
      set miss [expr {abs($estimate - $target) + 0.2 * $distance}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net $x $y $estimate $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No tap under [$root getName] for $gate_name"
  }
  lassign $best miss tap tap_x tap_y estimate distance

  # Feed the gate from a buffer at the tap, and size the gate for the macro clock pin
  # The buffer is made in odb, because insert_buffer stops on the module hierarchy of this database.
  incr feed_count
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] leaf_clock_buffer_$feed_count]
  set feed_net [odb::dbNet_create $block leaf_clock_$feed_count]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  $feed setLocation $tap_x $tap_y
  $feed setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
  odb::dbProperty_destroy $property
  utl::info FLW 973 [format "Leaf gate %s on %s, %.1f um away, estimated %.0f ps against %.0f ps" \
    $gate_name [$tap getName] $distance $estimate $target]
}
global_connect

# Legalize the tap buffers and time the finished tree
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Repair setup and hold on the real tree
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Legalize the repair
detailed_placement
utl::info FLW 951 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
