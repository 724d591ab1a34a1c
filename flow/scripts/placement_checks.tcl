# pcon checks after global placement

set ::placement_faults {}

proc fault {message} {
  lappend ::placement_faults $message
  puts "  FAIL $message"
}

# Constraints that match nothing
# The SDC is read again with every object query held to a non-empty result, since OpenSTA only warns on a miss.
puts "Check: every SDC query matches ($::env(PCON_SDC))"
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::pcon_unchecked_$query
  proc ::$query {args} [format {
    set found [uplevel 1 [list ::pcon_unchecked_%1$s {*}$args]]
    if {[llength $found] == 0} {
      fault "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
set status [catch {source $::env(PCON_SDC)} message]
foreach query $queries {
  rename ::$query {}
  rename ::pcon_unchecked_$query ::$query
}
if {$status} {
  fault "reading the SDC stopped: $message"
}

# Unclocked registers, unconstrained endpoints, loops and missing port delays
# Only the two reset inputs may go without an input delay, because they are bounded by set_max_delay.
puts "Check: timing setup"
set asynchronous {rst_core_n rst_link_n}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $error 1 end] {
    if {[lsearch -exact $asynchronous $object] < 0} {
      lappend objects $object
    }
  }
  if {[llength $objects] > 0} {
    fault "[lindex $error 0] [lrange $objects 0 9]"
  }
}
set endpoints [llength [sta::endpoints]]
puts "  $endpoints endpoints checked"

# Macros placed, fixed, inside the core, on the grid and apart
puts "Check: macro legality"
set block [ord::get_db_block]
set grid [[ord::get_db] getTech]
set step [expr {[$grid getManufacturingGrid] > 0 ? [$grid getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $step || $y % $step} {
    fault "macro $name is off the manufacturing grid at $x $y"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "  [llength $macros] macros checked"

# Supply pins on their nets and a connected grid
# Buffers from timing-driven placement join the supplies only through the global connection rules, so those are applied first.
puts "Check: supply connections"
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ne $type} {
      if {$open < 10} {
        fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open
    }
  }
}
if {$open > 10} {
  fault "[expr {$open - 10}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fault "check_power_grid on $net: $message"
  }
}

if {[llength $::placement_faults] > 0} {
  utl::error FLW 931 "[llength $::placement_faults] placement checks failed"
}
puts "Placement checks passed"
