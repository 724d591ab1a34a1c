# pcon floorplan hook

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Swap every flop for its scan twin
# odb swaps only masters with the same pins, so each flop is rebuilt under its own name on the same nets.
# SDFH and SDFL keep the QN polarity of DFFHQN and DFFLQN, so the data path needs no inverter.
# Each scan input loops back to its own QN until the chains are stitched, which holds the flop in shift and adds no cells.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin == "NULL"} {
    utl::error FLW 901 "No scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 902 "Swapped $swapped flops for scan flops"

# Leave no plain flop behind, apart from the reset synchronizers
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name] && ![string match DFFASRHQN* $name]} {
    utl::error FLW 903 "[$inst getName] ($name) has no scan twin"
  }
}

# Move every clock gate's test enable to scan_enable
# Synthesis tied the test enable of its own gates low, which leaves their tie cells without loads here.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old == $scan_enable} {
    continue
  }
  if {$old != "NULL"} {
    $test_enable disconnect
  }
  $test_enable connect $scan_enable
  incr moved
}
utl::info FLW 904 "Moved $moved clock gate test enables to scan_enable"

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] == "SIGNAL"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 905 "Removed $removed unused tie cells"

# Reserve a third of the M7 tracks for the chip's sideband buses
# Each obstruction covers 16 tracks of 0.064 um and leaves 32 free, across the whole die.
set m7 [[$db getTech] findLayer M7]
set die [$block getDieArea]
set width [expr {round(1.024 * $micron)}]
set pitch [expr {round(3.072 * $micron)}]
set count 0
for {set x [$die xMin]} {$x + $width <= [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {$x + $width}] [$die yMax]
  incr count
}
utl::info FLW 906 "Added $count M7 obstructions at 3.072 um pitch"
