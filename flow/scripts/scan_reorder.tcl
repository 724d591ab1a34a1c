# pcon scan chain order by clock leaf

# Flop driving a scan input, through buffers that repair placed on the stage wire
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list none NULL]
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list none NULL]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none NULL]
}

# Remove buffers left without loads, back along their input nets
proc remove_unloaded {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Trace every chain back from its scan output
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set first_in_chain {}
set next_flop {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "flop"} {
    dict set next_flop [$source getName] $inst
  } elseif {$kind eq "port"} {
    dict set first_in_chain [$inst getName] $inst
  } else {
    utl::error FLW 978 "Scan input of [$inst getName] comes from neither a scan flop nor a port"
  }
}

# Reorder the inside of each chain, nearest flop first, with a leaf change counted as 30 um of wire
# A stage between flops on one leaf net shares its clock path down to that net, so it meets hold without a buffer.
# The first and last flop stay, so the chain still starts and ends beside its pins and off a synchronizer's first
# stage, and its length and inversion count are unchanged.
set penalty [expr {30 * $micron}]
set before_changes 0
set after_changes 0
set before_wire 0
set after_wire 0
set removed 0
dict for {name first} $first_in_chain {
  set chain [list $first]
  while {[dict exists $next_flop [[lindex $chain end] getName]]} {
    lappend chain [dict get $next_flop [[lindex $chain end] getName]]
  }
  set flops {}
  foreach inst $chain {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName]]
  }
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops [expr {$index - 1}]] - x0 y0 leaf0
    lassign [lindex $flops $index] - x1 y1 leaf1
    incr before_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr before_changes [expr {$leaf0 ne $leaf1}]
  }
  if {[llength $flops] < 4} {
    continue
  }
  set order [list [lindex $flops 0]]
  set pool [lrange $flops 1 end-1]
  while {[llength $pool]} {
    lassign [lindex $order end] - x0 y0 leaf0
    set best 0
    set best_cost ""
    set index 0
    foreach candidate $pool {
      lassign $candidate - x1 y1 leaf1
      set cost [expr {abs($x1 - $x0) + abs($y1 - $y0) + ($leaf0 ne $leaf1 ? $penalty : 0)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
      incr index
    }
    lappend order [lindex $pool $best]
    set pool [lreplace $pool $best $best]
  }
  lappend order [lindex $flops end]

  # Rewire each scan input to the new predecessor's output net
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [lindex $order [expr {$index - 1}]] previous x0 y0 leaf0
    lassign [lindex $order $index] inst x1 y1 leaf1
    incr after_wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr after_changes [expr {$leaf0 ne $leaf1}]
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    set new [[$previous findITerm QN] getNet]
    if {$old eq $new} {
      continue
    }
    $scan_input disconnect
    $scan_input connect $new
    incr removed [remove_unloaded $old]
  }
}
utl::info FLW 979 [format "Scan chains reordered by clock leaf: %d chains, leaf changes %d to %d, stage wire %.0f to %.0f um, %d buffers removed" \
  [dict size $first_in_chain] $before_changes $after_changes [expr {$before_wire / double($micron)}] \
  [expr {$after_wire / double($micron)}] $removed]
