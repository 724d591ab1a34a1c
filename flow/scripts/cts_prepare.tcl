# pcon clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is a mean of all layers, at almost three times the resistance of M5 where the trunks run.
set_wire_rc -clock -layer M5

# Move every coarse gate next to its clock pin
# A coarse gate stops a whole unit's branch, so that branch must start at the root.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set stacked {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || ![string match u_gate_*/* [$gate getName]]} {
    continue
  }
  set root [[$gate findITerm CLK] getNet]
  if {$root eq "NULL" || [llength [$root getBTerms]] == 0} {
    continue
  }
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
  set y [expr {$port_y + ($count - 1) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::info FLW 960 "Coarse gate [$gate getName] moved next to [$port getName]"
}

# Move every SRAM leaf gate to its macro clock pin and take it off the clock
# The tree builder puts clock gates on a short macro tree, so a leaf gate would be clocked an insertion delay
# before the registers that drive its enable. The gates go back on the register tree once it is built.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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
  # A gate on the clock port's own net has no driving cell. That net keeps its name through the tree, so the
  # driver, used only where the net is gone, is given as the port.
  if {[llength [$root getBTerms]]} {
    set driver_name [[lindex [$root getBTerms] 0] getName]
  } else {
    set driver_name [[[$root getFirstOutput] getInst] getName]
  }
  odb::dbStringProperty_create $gate pcon_clock_driver $driver_name
  utl::info FLW 963 "Leaf gate [$gate getName] moved to the clock pin of [$macro getName], taken off [$root getName]"
}
