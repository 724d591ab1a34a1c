# pcon clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is a mean of all layers, at almost three times the resistance of M5 where the trunks run.
set_wire_rc -clock -layer M5

# Move every coarse gate next to its clock pin
# A coarse gate stops a whole unit's branch, so that branch must start at the root. The gate drives its section's
# trunk, hence ICGx5. It is held FIRM through the tree builder, which would otherwise move it to the middle of its
# registers and leave the trunk up to it ungated.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]
set site_width [[$first_row getSite] getWidth]
set row_origin [lindex [$first_row getOrigin] 1]
set stacked {}
set root_slot {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_gate_*/* [$gate getName]]} {
    continue
  }
  set root [[$gate findITerm CLK] getNet]
  if {$root eq "NULL" || [llength [$root getBTerms]] == 0} {
    continue
  }
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  set port [lindex [$root getBTerms] 0]
  set port_box [$port getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set count [expr {[dict exists $stacked [$port getName]] ? [dict get $stacked [$port getName]] : 0}]
  dict set stacked [$port getName] [expr {$count + 1}]
  set gate_width [[$gate getMaster] getWidth]
  if {[$port_box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMax] - 2 * $gate_width}]
  } else {
    set x [expr {[$core xMin] + $gate_width}]
  }
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {$row_origin + ($port_y - $row_origin) / $row_height * $row_height + ($count - 1) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  if {![dict exists $root_slot [$port getName]]} {
    dict set root_slot [$port getName] [list $x $y]
  }
  utl::info FLW 960 "Coarse gate [$gate getName] moved next to [$port getName]"
}

# Give each clock pin an entry buffer for the coarse gates and a root buffer for its ungated loads, beside the gates
# The port's own driver then sees one buffer input a few microns away, and the gate clock pins a strong edge. Without
# them the tree builder balanced the gates with its register tree through a root buffer in the middle of the core,
# and padded the short branches with delay chains.
set tree_nets {}
proc gated_nets_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend found $gated {*}[gated_nets_below $gated]
    }
  }
  return $found
}

# Put a clock buffer between a net and some of its loads, at a given place
proc split_clock_net {net iterms name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  return $new_net
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || ![dict exists $root_slot [$port getName]]} {
    continue
  }
  set gates {}
  set ungated {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match u_gate_*/* [[$iterm getInst] getName]]} {
      lappend gates $iterm
    } else {
      lappend ungated $iterm
    }
  }
  lassign [dict get $root_slot [$port getName]] x y
  set step [expr {([[$db findMaster BUFx12_ASAP7_75t_L] getWidth] / $site_width + 1) * $site_width}]
  if {$x > ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {$x - $step}]
    set step [expr {-$step}]
  } else {
    set x [expr {$x + ([[$db findMaster ICGx5_ASAP7_75t_L] getWidth] / $site_width + 1) * $site_width}]
  }
  set entry_net [split_clock_net $net [concat $gates $ungated] clock_entry_[$port getName] $x $y]
  set root_net [split_clock_net $entry_net $ungated clock_root_[$port getName] [expr {$x + $step}] $y]
  lappend tree_nets $root_net {*}[gated_nets_below $root_net] {*}[gated_nets_below $entry_net]
  utl::info FLW 964 "Clock entry at [$port getName]: [llength $gates] coarse gates, root buffer for [llength $ungated] ungated loads"
}

# Move every SRAM leaf gate to its macro clock pin and take it off the clock
# The tree builder puts clock gates on a short macro tree, so a leaf gate would be clocked an insertion delay
# before the registers that drive its enable. The gates go back on the register tree once it is built.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin ""
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "clk"} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 961 "[$macro getName] has no connected clock pin"
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 962 "[$macro getName] is clocked by [$gate getName], not by a clock gate"
  }

  # Place the gate just outside the pin edge, level with the pin
  set pin_box [$clock_pin getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + 8 * $site_width}]
  } else {
    set x [expr {[$macro_box xMin] - 8 * $site_width - $gate_width}]
  }
  set y [expr {$pin_y - $gate_height / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Detach the gate until the register tree exists, and keep the names of its clock and that clock's driver in the database
  set gate_clock [$gate findITerm CLK]
  set root [$gate_clock getNet]
  $gate_clock disconnect
  odb::dbStringProperty_create $gate pcon_clock_root [$root getName]
  odb::dbStringProperty_create $gate pcon_clock_driver [[[$root getFirstOutput] getInst] getName]
  utl::info FLW 963 "Leaf gate [$gate getName] moved to the clock pin of [$macro getName], taken off [$root getName]"
}

# Build a tree on every net below the roots, and none on the port nets
# The port nets stay as placed here, and the tree builder then neither balances the coarse gates against the
# registers nor pads the sections above their gates. The clock tree hook balances the sections.
set tree_names {}
foreach net $tree_nets {
  if {[llength [$net getITerms]] > 1} {
    lappend tree_names [$net getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_names { }]}"
utl::info FLW 965 "Tree nets for the tree builder: [llength $tree_names]"
