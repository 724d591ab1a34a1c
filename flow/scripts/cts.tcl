# pcon clock tree balancing and timing repair

# Rename the gates that the tree builder cloned, whose names hold a '/'
source [file join [file dirname [info script]] flat_names.tcl]

# Read the constraints again, so clocks propagate and port budgets count from the tree
set ::clock_tree_built 1
source $::env(PCON_SDC)
estimate_parasitics -placement
report_worst_slack -max

# Late arrival of the active clock edge at a pin, in ps
# Falling-edge flops count from the falling edge. With both corners loaded, this is the slow one.
proc tree_arrival {pin} {
  set edge rise
  if {[string match {*DFFL*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    set edge fall
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] $edge max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc list_mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / max([llength $values], 1)}]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc sink_clock_net {inst} {
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Nearest gate or clock port above a tree net, and the net it drives
proc branch_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName] $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [list gate [$inst getName] $net]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" "NULL"]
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

# Clock pins of one clock's registers, without gates and macros
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && ![string match fakeram* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register arrivals of one clock, grouped by the gate or port that each hangs on
proc branch_arrivals {clock} {
  set branches {}
  sta::find_timing_cmd 1
  foreach pin [register_clock_pins $clock] {
    set arrival [tree_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    lassign [branch_root [sink_clock_net [sta::sta_to_db_inst [get_cells -of_objects $pin]]]] kind name
    dict lappend branches [list $kind $name] $arrival
  }
  return $branches
}

# Register arrivals of one clock, grouped by leaf net
proc leaf_arrivals {clock} {
  set leaves {}
  sta::find_timing_cmd 1
  foreach pin [register_clock_pins $clock] {
    set arrival [tree_arrival $pin]
    set net [sink_clock_net [sta::sta_to_db_inst [get_cells -of_objects $pin]]]
    if {$arrival ne "" && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      dict lappend leaves [$net getName] $arrival
    }
  }
  return $leaves
}

# Whether a clock gate hangs below a load pin, through buffers
proc gates_below {iterm} {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return 1
  }
  if {![is_tree_buffer $inst]} {
    return 0
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [gates_below $load]} {
      return 1
    }
  }
  return 0
}

# Load pins, grouped by net, whose subtrees hold registers but no clock gate
proc register_entries {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      continue
    }
    if {[is_tree_buffer $inst] && [gates_below $iterm]} {
      set entries [dict merge $entries [register_entries [[$inst getFirstOutput] getNet]]]
      continue
    }
    dict lappend entries [$net getName] $iterm
  }
  return $entries
}

# Branches and register count below a tree buffer
proc branches_below {inst} {
  set found {}
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $found
  }
  set net [$output getNet]
  set context ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_gate $load] && [string match u_gate_* [$load getName]]} {
      dict incr found [list subtree [$load getName]]
    } elseif {[is_gate $load]} {
      dict incr found [list gate [$load getName]]
    } elseif {[is_tree_buffer $load]} {
      dict for {branch count} [branches_below $load] {
        dict incr found $branch $count
      }
    } else {
      if {$context eq ""} {
        set context [lrange [branch_root $net] 0 1]
      }
      dict incr found $context
    }
  }
  return $found
}

# Delay buffers of the tree builder that clock exactly one branch, with the registers each clocks
proc exclusive_delay_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set below [branches_below $inst]
    if {[dict size $below] == 1} {
      dict lappend found [lindex [dict keys $below] 0] [list $inst [lindex [dict values $below] 0]]
    }
  }
  return $found
}

# Put a buffer between a net and some of its load pins, at the loads' centre
# Tree cells are made in odb, because insert_buffer stops on the module hierarchy of this database.
proc insert_clock_buffer {net iterms master} {
  global balance_count
  set block [ord::get_db_block]
  incr balance_count
  set name clock_balance_$balance_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Bypass a buffer and delete it
# Where its input feeds nothing else, the output net is kept, since the leaf gates find their root by name.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 2} {
    set driver [$input getFirstOutput]
    odb::dbInst_destroy $inst
    $driver disconnect
    $driver connect $output
    odb::dbNet_destroy $input
    return
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock a gate one level earlier by dropping the buffer above it, where that buffer feeds only the gate
# Moving the gate to that buffer's input net instead often made it later, since the net runs to a delay chain at
# the root.
proc hoist_gate {gate} {
  set net [[$gate findITerm CLK] getNet]
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {![is_tree_buffer $driver]} {
    return 0
  }
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    return 0
  }
  remove_clock_buffer $driver
  return 1
}

# Best tap under a branch root for a gate's clock, with the feed buffer halfway
# The gate's arrival is estimated as the tap's plus 30 ps and 0.002 ps per um squared of the feed. Each um of feed
# costs 0.2 ps in the choice, since a long feed slows the gate's clock edge, and each feed already on a tap costs
# 10 ps, since the feeds load it. Nets that only carry padding or other feeds are left out. The root net itself costs
# 100 ps more, since a long feed there delays every register of the branch (two bank gates moved onto the video
# section's root made that section 100 to 180 ps late).
proc pick_tap {root gate target {feed NULL} {chains 1}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  foreach net [branch_nets $root] {
    if {[regexp {^(leaf_clock|gate_clock|clock_balance)} [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $gate} {
      continue
    }
    if {!$chains && [regexp {(^|/)delaybuf_} [[$driver getInst] getName]]} {
      continue
    }
    set driver_arrival [tree_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$driver_arrival eq ""} {
      continue
    }
    set feeds 0
    foreach iterm [$net getITerms] {
      if {[regexp {^(leaf|gate)_clock_buffer_} [[$iterm getInst] getName]] && [$iterm getInst] ne $feed} {
        incr feeds
      }
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
      set estimate [expr {$driver_arrival + 30.0 + 0.002 * $distance * $distance}]
      set miss [expr {abs($estimate - $target) + 0.2 * $distance + 10.0 * $feeds + ($net eq $root ? 100.0 : 0.0)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net [expr {($x + $gate_x) / 2}] [expr {($y + $gate_y) / 2}] $estimate $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "No tap under [$root getName] for [$gate getName]"
  }
  return $best
}

# Clock a late gate or leaf buffer from an earlier tap of its branch, through a feed buffer
# A feed never hangs on the tree builder's delay chains: their buffers are sized to drive one tree buffer close by,
# so a feed there slows every register below the chain, until the chain buffer gets BUFx12 back and its power with it
# (38 feeds, 26 of them late gates and leaves of the ungated register tree below loaded chains, cost 0.28 mW at every
# load in the first tree of commit 1aa88e0).
proc retap {gate pin deficit} {
  global gate_feed_count
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm $pin]
  set now [tree_arrival [get_pins [$gate getName]/$pin]]
  lassign [branch_root [$clock_pin getNet]] kind name root
  if {$now eq "" || $root eq "NULL"} {
    return 0
  }
  lassign [pick_tap $root $gate [expr {$now + $deficit}] NULL 0] miss tap x y estimate distance
  if {$estimate > $now + $deficit / 2} {
    return 0
  }
  if {[string match gate_clock_* [[$clock_pin getNet] getName]]} {
    set feed [[[$clock_pin getNet] getFirstOutput] getInst]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $tap
    $feed setLocation $x $y
    return 1
  }
  incr gate_feed_count
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] gate_clock_buffer_$gate_feed_count]
  set feed_net [odb::dbNet_create $block gate_clock_$gate_feed_count]
  $feed_net setSigType CLOCK
  $clock_pin disconnect
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $feed_net
  $clock_pin connect $feed_net
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  return 1
}

# Balance the branches of each domain to one target
# The target is the branch mean below which 85% of the domain's registers lie, fixed in the first round. A late
# synthesis gate loses the buffer above it or is tapped earlier, a late directly gated or ungated branch loses the
# tree builder's delay buffers that clock only it, and an early branch gets BUFx2 padding ahead of its gate or its
# register tree. One BUFx2 adds about 30 ps at SS, so branches within 12 ps of the target are left alone, and the
# padding step of each branch is measured again after each round.
proc balance_rounds {first last} {
  global balance_target last_mean last_added
  set block [ord::get_db_block]
  set tolerance 12.0
  set delay_step 20.0
  for {set round $first} {$round <= $last} {incr round} {
    set inserted 0
    set removed 0
    set exclusive [exclusive_delay_buffers]
    foreach clock_object [all_clocks] {
      set clock [get_name $clock_object]
      set rows {}
      set total 0
      dict for {branch arrivals} [branch_arrivals $clock] {
        lappend rows [list [list_mean $arrivals] [llength $arrivals] $branch]
        incr total [llength $arrivals]
      }
      set rows [lsort -real -index 0 $rows]
      if {![dict exists $balance_target $clock]} {
        set seen 0
        foreach row $rows {
          incr seen [lindex $row 1]
          dict set balance_target $clock [lindex $row 0]
          if {$seen >= 0.85 * $total} {
            break
          }
        }
      }
      set target [dict get $balance_target $clock]
      puts [format "Round %d, %s: %d branches, means %.1f to %.1f ps, target %.1f ps" $round $clock [llength $rows] \
        [lindex $rows 0 0] [lindex $rows end 0] $target]

      foreach row $rows {
        lassign $row branch_mean count branch
        lassign $branch kind name
        set deficit [expr {$target - $branch_mean}]

        # Speed up a late synthesis gate
        if {$deficit < -$tolerance && $kind eq "gate" && ![string match u_gate_* $name]} {
          set wanted [expr {min(3, int(floor(-$deficit / $delay_step + 0.5)))}]
          set taken 0
          while {$taken < $wanted && [hoist_gate [$block findInst $name]]} {
            incr taken
          }
          incr removed $taken
          if {$taken} {
            puts [format "  %-50s %+6.1f ps, %d buffers above removed" $name [expr {-$deficit}] $taken]
          } elseif {[retap [$block findInst $name] CLK $deficit]} {
            incr removed
            puts [format "  %-50s %+6.1f ps, tapped earlier" $name [expr {-$deficit}]]
          }
          continue
        }

        # Take delay buffers off a late register tree
        if {$deficit < -$tolerance} {
          if {![dict exists $exclusive $branch]} {
            continue
          }
          set wanted [expr {int(floor(-$deficit / $delay_step + 0.5))}]
          set taken 0
          foreach candidate [dict get $exclusive $branch] {
            lassign $candidate inst covered
            if {$taken >= $wanted || ($kind ne "gate" && $covered < $count)} {
              continue
            }
            remove_clock_buffer $inst
            incr taken
          }
          incr removed $taken
          if {$taken} {
            puts [format "  %-50s %+6.1f ps, %d delay buffers removed" $name [expr {-$deficit}] $taken]
          }
          continue
        }

        # Pad an early branch
        if {$deficit <= $tolerance} {
          continue
        }
        set step 30.0
        if {[dict exists $last_added $branch]} {
          set moved [expr {$branch_mean - [dict get $last_mean $branch]}]
          if {$moved > 2.0} {
            set step [expr {$moved / [dict get $last_added $branch]}]
          }
          dict unset last_added $branch
        }
        dict set last_mean $branch $branch_mean
        set buffers [expr {int(floor($deficit / $step + 0.5))}]
        if {$buffers < 1} {
          continue
        }
        if {$kind eq "gate" && ![string match u_gate_* $name]} {
          set entries [dict create $name [list [[$block findInst $name] findITerm CLK]]]
        } elseif {$kind eq "gate"} {
          set entries [register_entries [[[$block findInst $name] findITerm GCLK] getNet]]
        } elseif {$kind eq "port"} {
          set entries [register_entries [[$block findBTerm $name] getNet]]
        } else {
          continue
        }
        dict set last_added $branch $buffers
        dict for {entry iterms} $entries {
          set net [[lindex $iterms 0] getNet]
          for {set index 0} {$index < $buffers} {incr index} {
            set iterms [list [[insert_clock_buffer $net $iterms BUFx2_ASAP7_75t_L] findITerm A]]
            incr inserted
          }
        }
      }

      # Tap a leaf buffer earlier where its registers are more than twice the tolerance late
      dict for {net_name arrivals} [leaf_arrivals $clock] {
        set deficit [expr {$target - [list_mean $arrivals]}]
        if {$deficit >= -2.0 * $tolerance} {
          continue
        }
        set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
        if {[is_tree_buffer $leaf] && [retap $leaf A $deficit]} {
          incr removed
          puts [format "  leaf %-45s %+6.1f ps, tapped earlier" $net_name [expr {-$deficit}]]
        }
      }
    }
    # The next round times the chains at the size that they keep
    restore_loaded_chains
    estimate_parasitics -placement
    utl::info FLW 941 "Round $round: $inserted padding buffers added, $removed buffers removed or gates tapped earlier"
    if {!$inserted && !$removed} {
      break
    }
  }
}

# Move each leaf buffer whose registers lie more than 45 um away to their middle
# Slew builds up along a long leaf wire, so a larger driver does not help, and a second buffer among the far
# registers made them 25 ps late. The longer wire from the parent then carries a single pin.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set moved 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
    continue
  }
  set buffer [$driver getInst]
  lassign [$buffer getLocation] driver_x driver_y
  set xs {}
  set ys {}
  set far 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst] || [is_gate $inst] || [[$inst getMaster] isBlock] || [sink_clock_net $inst] ne $net} {
      set xs {}
      break
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    set far [expr {max($far, (abs($x - $driver_x) + abs($y - $driver_y)) / double($micron))}]
  }
  if {[llength $xs] && $far > 45.0} {
    set middle [expr {[llength $xs] / 2}]
    $buffer setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 942 "Moved $moved leaf buffers to the middle of their registers"
detailed_placement
estimate_parasitics -placement

# Size the delay chains for power before balancing
# The tree builder makes every buffer BUFx12, its delay chains too. A chain buffer that drives one tree buffer close
# by gives the same delay or more as BUFx2, at a fifth of the power. The balancing below then trims the chains to the
# new delays.
set micron [$block getDbUnitsPerMicron]
set chains 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![is_tree_buffer [lindex $loads 0]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[lindex $loads 0] getLocation] load_x load_y
  if {abs($x - $load_x) + abs($y - $load_y) > $::env(PCON_CHAIN_REACH) * $micron} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  incr chains
}
utl::info FLW 944 "Delay chain buffers made BUFx2: $chains"

# A chain buffer keeps BUFx2 only while it still drives one tree buffer within reach
# Tapping a gate earlier and hanging a leaf gate's feed load the chain nets after they were sized. A BUFx2 then drives
# gates up to 100 um away with 200 to 300 ps of slew at SS (delaybuf_66_clk_core in the first tree of commit
# a36b491), so such a buffer gets the tree builder's BUFx12 back.
proc restore_loaded_chains {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set restored 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] && ![string match */delaybuf_* [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [is_tree_buffer [lindex $loads 0]]} {
      lassign [$inst getLocation] x y
      lassign [[lindex $loads 0] getLocation] load_x load_y
      if {abs($x - $load_x) + abs($y - $load_y) <= $::env(PCON_CHAIN_REACH) * $micron} {
        continue
      }
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    incr restored
  }
  utl::info FLW 945 "Delay chain buffers given BUFx12 back, their loads changed: $restored"
}

estimate_parasitics -placement

# Balance once to fix each domain's target
set ::balance_count 0
set ::gate_feed_count 0
set ::balance_target {}
set ::last_mean {}
set ::last_added {}
balance_rounds 1 1

# Hang each SRAM leaf gate on its own branch, at the tap that clocks its macro 10 ps before the target
# The macro must be clocked no later than the registers that launch its write data, or hold at its inputs needs
# many buffers, and not much earlier, since that costs its read path. The gate (ICGx5, for the 25 fF macro pin)
# and its wire take about 67 ps at SS.
proc macro_clock_pin {gate} {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 974 "Leaf gate [$gate getName] clocks no macro"
}

sta::find_timing_cmd 1
set ::leaf_gates {}
set feed_count 0
foreach gate [$block getInsts] {
  set property [odb::dbStringProperty_find $gate pcon_clock_root]
  if {$property eq "NULL"} {
    continue
  }
  set gate_name [$gate getName]
  set root [$block findNet [$property getValue]]
  set driver_property [odb::dbStringProperty_find $gate pcon_clock_driver]
  if {$root eq "NULL"} {
    set root [[[$block findInst [$driver_property getValue]] getFirstOutput] getNet]
  }
  set macro_target [expr {[dict get $::balance_target [clock_port $root]] - 10.0}]
  set target [expr {$macro_target - 67.0}]
  lassign [pick_tap $root $gate $target] miss tap x y estimate distance

  # Feed the gate from a buffer halfway to the tap
  incr feed_count
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] leaf_clock_buffer_$feed_count]
  set feed_net [odb::dbNet_create $block leaf_clock_$feed_count]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $tap
  [$feed findITerm Y] connect $feed_net
  [$gate findITerm CLK] connect $feed_net
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  odb::dbProperty_destroy $property
  odb::dbProperty_destroy $driver_property
  dict set ::leaf_gates $gate_name [list $gate $root $feed $target $macro_target]
  utl::info FLW 973 [format "Leaf gate %s on %s, %.1f um away, estimated %.0f ps against %.0f ps" \
    $gate_name [$tap getName] $distance $estimate $target]
}

# Tap again where the timed macro arrival misses by more than 8 ps
# The estimate misses by up to 60 ps where feeds share a tap, so the miss corrects the target. A long feed can miss
# by more than 100 ps and then be moved onto the section's root net, whose load makes the whole section late, so each
# gate goes back to the tap with the smallest timed miss once the passes are done.
proc correct_taps {passes} {
  global leaf_gates
  set best [dict create]
  for {set pass 1} {$pass <= $passes + 1} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set moved 0
    dict for {gate_name leaf} $leaf_gates {
      lassign $leaf gate root feed target macro_target
      set error [expr {[tree_arrival [macro_clock_pin $gate]] - $macro_target}]
      lassign [$feed getLocation] feed_x feed_y
      if {![dict exists $best $gate_name] || abs($error) < [lindex [dict get $best $gate_name] 0]} {
        dict set best $gate_name [list [expr {abs($error)}] [[$feed findITerm A] getNet] $feed_x $feed_y $target]
      }
      if {abs($error) <= 8.0 || $pass > $passes} {
        continue
      }
      set target [expr {$target - $error}]
      lassign [pick_tap $root $gate $target $feed] miss tap x y estimate distance
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $tap
      $feed setLocation $x $y
      dict set leaf_gates $gate_name [list $gate $root $feed $target $macro_target]
      incr moved
      utl::info FLW 975 [format "Leaf gate %s missed by %+.0f ps, now on %s, %.1f um away, estimated %.0f ps" \
        $gate_name $error [$tap getName] $distance $estimate]
    }
    if {!$moved} {
      break
    }
  }

  # Put each gate back on its best timed tap where the last one missed by more
  dict for {gate_name leaf} $leaf_gates {
    lassign $leaf gate root feed target macro_target
    set error [expr {abs([tree_arrival [macro_clock_pin $gate]] - $macro_target)}]
    lassign [dict get $best $gate_name] best_error tap x y best_target
    if {$error <= $best_error + 8.0 || [[$feed findITerm A] getNet] eq $tap} {
      continue
    }
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $tap
    $feed setLocation $x $y
    dict set leaf_gates $gate_name [list $gate $root $feed $best_target $macro_target]
    utl::info FLW 976 [format "Leaf gate %s back on %s, timed miss %.0f ps there against %.0f ps now" \
      $gate_name [$tap getName] $best_error $error]
  }
}
correct_taps 2

# Balance with the leaf gates in place, then check the taps once more
balance_rounds 2 5
correct_taps 1
restore_loaded_chains

# Buffer the register and synthesis gate clock pins still over 58 ps of slew at SS, next to them
# These few sit at the far end of long leaf wires, or are synthesis gates tapped earlier far from their tap. Each such
# group comes out about 25 ps late, which the clock-pin slew limit of 60 ps at TT is worth. The SRAM leaf gates
# (ICGx5) have a feed buffer of their own beside them.
estimate_parasitics -placement
sta::find_timing_cmd 1
set slow_pins {}
set clock_pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    lappend clock_pins [get_pins [$inst getName]/CLK]
  }
}
set seen_pins {}
foreach pin $clock_pins {
  set pin_name [get_full_name $pin]
  if {[dict exists $seen_pins $pin_name]} {
    continue
  }
  dict set seen_pins $pin_name 1
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICGx5* $master] || [string match fakeram* $master] || [get_property $pin slew_max] <= 58.0} {
    continue
  }
  # Registers share a buffer per net; a gate gets its own, since gates on one net can be far apart
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  foreach name {CLK clk} {
    if {[$inst findITerm $name] ne "NULL"} {
      set net_name [[[$inst findITerm $name] getNet] getName]
      set key [expr {[string match ICG* $master] ? [list $net_name [$inst getName]] : [list $net_name]}]
      dict lappend slow_pins $key [$inst findITerm $name]
    }
  }
}
dict for {key iterms} $slow_pins {
  insert_clock_buffer [$block findNet [lindex $key 0]] $iterms BUFx4_ASAP7_75t_L
}
utl::info FLW 943 "Buffered [dict size $slow_pins] groups of register clock pins for slew"
global_connect

# Tap the port registers far from their domain's mean arrival earlier
# Port budgets count from the mean arrival, and sign-off holds every register on a port path within 5% of the period
# of it. The balancing works on branch means, so one register can still miss, such as tx_ready_q behind a slew buffer
# 40 um away at the far end of its group (75 ps late in the first tree of the packer's super blocks). The 15 ps left
# below the limit are for the route.
source [file join [file dirname [info script]] port_registers.tcl]
estimate_parasitics -placement
sta::find_timing_cmd 1
set port_margin 15.0
set retapped 0
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  if {![dict exists $port_groups $clock]} {
    continue
  }
  set arrivals [dict create]
  set instances [dict create]
  foreach pin [register_clock_pins $clock] {
    set arrival [tree_arrival $pin]
    if {$arrival ne ""} {
      set cell [get_cells -of_objects $pin]
      dict set arrivals [get_full_name $cell] $arrival
      dict set instances [get_full_name $cell] [sta::sta_to_db_inst $cell]
    }
  }
  set register_mean [list_mean [dict values $arrivals]]
  set limit [expr {0.05 * [get_property $clock_object period] - $port_margin}]
  lassign [dict get $port_groups $clock] input_names output_names
  foreach name [port_registers [get_ports -quiet $input_names] [get_ports -quiet $output_names]] {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $register_mean}]
    # Take the instance from the timer, since the database escapes the brackets of bus register names
    if {$offset > $limit && [retap [dict get $instances $name] CLK [expr {-$offset}]]} {
      incr retapped
      puts [format "  port register %-50s %+6.1f ps from the mean, tapped earlier" $name $offset]
    } elseif {abs($offset) > $limit} {
      puts [format "  port register %-50s %+6.1f ps from the mean, left" $name $offset]
    }
  }
}
utl::info FLW 947 "Port registers tapped earlier: $retapped"

# Legalize the new tree cells and time the finished tree
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Order each scan chain by clock leaf, so that its stages need no hold buffer
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Repair setup and hold on the real tree
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper

# Recover leakage on paths with slack, by size and threshold voltage, keeping the setup margin
if {$::env(PCON_RECOVER_POWER) > 0} {
  repair_timing -recover_power $::env(PCON_RECOVER_POWER) -setup_margin $::env(PCON_RECOVER_MARGIN) -verbose
  repair_timing_helper -hold
}

# Legalize the repair
detailed_placement
utl::info FLW 951 "Placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
