# pcon clock tree figures

# Load the tree when run on its own
if {[info exists ::env(PCON_ODB)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(PCON_ODB)] [file rootname [file tail $::env(PCON_ODB)]].sdc
  set ::clock_tree_built 1
  source $::env(PCON_SDC)
  if {[info exists ::env(PCON_SPEF)]} {
    read_spef $::env(PCON_SPEF)
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

# Late arrival of the active clock edge at a pin, in ps
# Falling-edge flops count from the falling edge. With several corners loaded, this is the slowest one.
proc clock_arrival {pin {side max}} {
  set edge rise
  if {[string match {*DFFL*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Print insertion and skew of one group of sinks
proc arrival_summary {label arrivals} {
  if {![llength $arrivals]} {
    puts [format "  %-24s none" $label]
    return
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  puts [format "  %-24s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
    $label [llength $sorted] $low [mean $sorted] $high [expr {$high - $low}]]
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / max([llength $values], 1)}]
}

# Nearest clock gate above an instance, or the clock port
# Only buffers and inverters are passed, so the answer names the branch that the instance hangs on.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    set net [[$inst findITerm clk] getNet]
  }
  while {1} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set driver [$driver getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc branch_kind {name} {
  if {[string match "port *" $name]} {
    return ungated
  } elseif {[string match u_gate_* $name]} {
    return coarse
  } elseif {[string match */u_clock_gate/* $name]} {
    return leaf
  }
  return synthesis
}

source [file join [file dirname [info script]] port_registers.tcl]

# Sum up each domain, registers and macros apart
# The slack report brings every arrival up to date.
report_worst_slack -max
set block [ord::get_db_block]
set corners [join [sta::scenes] {, }]
set macro_arrival [dict create]
puts "Clock tree, late arrivals at the clock pins (corners: $corners)"
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  set register_arrivals {}
  set macro_arrivals {}
  set register_arrival [dict create]
  set branches [dict create]
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set name [get_full_name $cell]
    if {[string match fakeram* $master]} {
      lappend macro_arrivals $arrival
      dict set macro_arrival $name $arrival
      continue
    }
    lappend register_arrivals $arrival
    dict set register_arrival $name $arrival
    dict lappend branches [branch_of [sta::sta_to_db_inst $cell]] $arrival
  }
  if {![llength $register_arrivals]} {
    utl::error FLW 981 "No register of $clock has a clock arrival"
  }
  set register_mean [mean $register_arrivals]
  puts "$clock"
  arrival_summary registers $register_arrivals
  arrival_summary macros $macro_arrivals
  if {$unclocked} {
    puts "  $unclocked clock pins without an arrival"
  }

  # Print each branch against the domain mean
  set rows {}
  dict for {branch arrivals} $branches {
    lappend rows [list [mean $arrivals] $branch $arrivals]
  }
  set branch_means {}
  puts "  branches, by mean (offset from the register mean)"
  foreach row [lsort -real -index 0 $rows] {
    lassign $row branch_mean branch arrivals
    set sorted [lsort -real $arrivals]
    lappend branch_means $branch_mean
    puts [format "    %-9s %-50s %5d  %6.1f to %6.1f  mean %6.1f (%+6.1f)" [branch_kind $branch] $branch \
      [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $branch_mean [expr {$branch_mean - $register_mean}]]
  }
  set branch_means [lsort -real $branch_means]
  puts [format "  branch means %.1f to %.1f ps, spread %.1f ps" [lindex $branch_means 0] [lindex $branch_means end] \
    [expr {[lindex $branch_means end] - [lindex $branch_means 0]}]]

  # Print the port registers furthest from the mean
  # These are late arrivals at the loaded corners, which sit a few ps further from the mean than sign-off's midpoint
  # of early and late arrival.
  if {[dict exists $port_groups $clock]} {
    lassign [dict get $port_groups $clock] input_names output_names
    set inputs [get_ports -quiet $input_names]
    set outputs [get_ports -quiet $output_names]
    set limit [expr {0.05 * [get_property $clock_object period]}]
    set offsets {}
    foreach name [port_registers $inputs $outputs] {
      if {[dict exists $register_arrival $name]} {
        lappend offsets [list [expr {[dict get $register_arrival $name] - $register_mean}] $name]
      }
    }
    set over 0
    set worst {0 none}
    foreach offset $offsets {
      if {abs([lindex $offset 0]) > $limit} {
        incr over
      }
      if {abs([lindex $offset 0]) > abs([lindex $worst 0])} {
        set worst $offset
      }
    }
    puts [format "  port registers %d, %d more than %.1f ps from the mean, worst %+.1f ps at %s" \
      [llength $offsets] $over $limit {*}$worst]
  }
}

# Print the arrival at every macro, coarse and leaf gate
puts "Macro clock pins, late arrival"
foreach name [lsort [dict keys $macro_arrival]] {
  puts [format "  %-52s %6.1f ps" $name [dict get $macro_arrival $name]]
}
puts "Clock gates, arrival at CLK"
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  if {![string match u_gate_* $name] && ![string match */u_clock_gate/* $name]} {
    continue
  }
  set arrival [clock_arrival [get_pins $name/CLK]]
  puts [format "  %-52s %s" $name [expr {$arrival eq "" ? "unclocked" : [format "%6.1f ps" $arrival]}]]
}

# Count the tree's cells by master, from every clock port down through buffers, inverters and gates
set cell_count [dict create]
set dummy_count 0
set delay_count 0
set pending {}
foreach clock_object [all_clocks] {
  foreach source [get_property $clock_object sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend pending [$port getNet]
    }
  }
}
set sink_pins {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|ICG)} $master] || [$net getSigType] ne "CLOCK"} {
      lappend sink_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* $master]} {
      lappend sink_pins "[$inst getName]/CLK"
    }
    dict incr cell_count $master
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2} {
      incr dummy_count
      continue
    }
    if {[string match delaybuf* [$inst getName]]} {
      incr delay_count
    }
    lappend pending [$output getNet]
  }
}
puts "Clock tree cells by master"
foreach master [lsort [dict keys $cell_count]] {
  puts [format "  %-28s %5d" $master [dict get $cell_count $master]]
}
puts "  dummy loads $dummy_count, delay buffers $delay_count"

# Print the clock pin slew, worst first
set slews {}
foreach name $sink_pins {
  set pin [get_pins $name]
  lappend slews [list [get_property $pin slew_max] $name]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach slew $slews {
  if {[lindex $slew 0] > 60.0} {
    incr over
  }
}
puts [format "Clock pin slew (corners: %s): worst %.1f ps at %s, %d of %d pins over 60 ps" $corners \
  {*}[lindex $slews 0] $over [llength $slews]]
foreach slew [lrange $slews 0 9] {
  puts [format "  %6.1f ps  %s" {*}$slew]
}

# Print the power of the tree at the first corner, with default activities
set power_corner [lindex [split $corners ,] 0]
puts "Power at $power_corner, default activities"
report_power -corner $power_corner
