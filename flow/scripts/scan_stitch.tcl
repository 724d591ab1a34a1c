# pcon scan chain stitching

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Clock port behind a clock net, through buffers and clock gates
proc clock_root {net} {
  global scan_clock_roots
  set path {}
  while {![dict exists $scan_clock_roots $net]} {
    lappend path $net
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set scan_clock_roots $net [[lindex $ports 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      utl::error FLW 951 "Clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } else {
      # An inverter or a mux would need its own chain order, and the design has neither.
      utl::error FLW 952 "Clock net [$net getName] is driven by $master ([$driver getName])"
    }
    set net [[$driver findITerm $input] getNet]
  }
  set root [dict get $scan_clock_roots $net]
  foreach visited $path {
    dict set scan_clock_roots $visited $root
  }
  return $root
}

# Sort the scan flops by the clock port that drives them
# ORFS sources hooks inside a procedure, so the cache of clock roots is global.
set ::scan_clock_roots [dict create]
set flops [dict create]
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend excluded "[$inst getName] ($master)"
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    utl::error FLW 953 "[$inst getName] is $master; only rising-edge scan flops are chained"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
}
foreach flop $excluded {
  utl::info FLW 954 "Left out of the chains: $flop"
}

# Build the chains of each domain
# Each chain takes a strip of equal flop count, west to east, and runs up and down an even number of columns in it,
# so it starts and ends at the south edge beside the scan pins. A column width of sqrt(3 * area / flops) gives the
# least wire per stage, which is the flop pitch along the column plus a third of its width.
set limit 500
set plan 450
set constants 0
foreach {clock suffix} {clk_core core clk_link link} {
  if {![dict exists $flops $clock]} {
    utl::error FLW 955 "No scan flop is clocked from $clock"
  }
  set members [lsort -integer -index 0 [dict get $flops $clock]]
  set count [llength $members]

  set chains 0
  while {[$block findBTerm "scan_in_${suffix}\[$chains\]"] != "NULL"} {
    incr chains
  }
  if {$chains == 0} {
    utl::error FLW 956 "No scan_in_$suffix ports"
  }

  set x_low [lindex $members 0 0]
  set x_high [lindex $members end 0]
  set y_low [tcl::mathfunc::min {*}[lmap flop $members {lindex $flop 1}]]
  set y_high [tcl::mathfunc::max {*}[lmap flop $members {lindex $flop 1}]]
  set column [expr {sqrt(3.0 * ($x_high - $x_low) * ($y_high - $y_low) / $count)}]

  set wire 0
  set longest 0
  set shortest $count
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set strip [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set longest [expr {max($longest, $size)}]
    set shortest [expr {min($shortest, $size)}]

    # Order the strip in columns, alternately up and down
    set width [expr {[lindex $strip end 0] - [lindex $strip 0 0]}]
    set columns [expr {2 * max(1, round($width / (2.0 * $column)))}]
    set order {}
    set first 0
    for {set index 0} {$index < $columns} {incr index} {
      set height [expr {$size / $columns + ($index < $size % $columns ? 1 : 0)}]
      set part [lrange $strip $first [expr {$first + $height - 1}]]
      incr first $height
      if {$index % 2 == 0} {
        lappend order {*}[lsort -integer -index 1 $part]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 1 $part]
      }
    }

    # Keep a synchronizer's first stage off the chain end
    # The wire to the scan output would load the net on which metastability resolves.
    set last [expr {[llength $order] - 1}]
    set swap $last
    while {$swap >= 0 && [string match *meta_q* [[lindex $order $swap 2] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 957 "Chain $suffix $chain holds only synchronizer first stages"
    }
    if {$swap != $last} {
      set moved [lindex $order $swap]
      set order [lreplace $order $swap $swap]
      lappend order $moved
    }

    # Connect scan input, stages and scan output
    set previous [[$block findBTerm "scan_in_${suffix}\[$chain\]"] getNet]
    set previous_location {}
    foreach flop $order {
      lassign $flop x y inst
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous_location != {}} {
        lassign $previous_location previous_x previous_y
        set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
      }
      set previous_location [list $x $y]
    }
    set output [$block findBTerm "scan_out_${suffix}\[$chain\]"]
    if {$output == "NULL"} {
      utl::error FLW 958 "No port scan_out_${suffix}\[$chain\]"
    }
    set tied [$output getNet]
    $output connect $previous

    # Remove the tie cell and buffers that held the scan output low
    set net $tied
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
      set driver NULL
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver == "NULL" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set input NULL
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr constants
      set net $input
    }
  }

  if {$longest > $limit} {
    utl::error FLW 959 "A $clock chain holds $longest flops, over the limit of $limit"
  }
  if {$longest > $plan} {
    utl::warn FLW 960 "A $clock chain holds $longest flops, over the plan of $plan"
  }
  utl::info FLW 961 [format "%s: %d flops in %d chains of %d to %d, columns %.1f um, stage wire %.0f um" \
    $clock $count $chains $shortest $longest [expr {$column / $micron}] [expr {$wire / double($micron)}]]
}

utl::info FLW 963 "Removed $constants tie cells and buffers from the scan outputs"

# Leave no scan flop on its own loop
set loops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] == [[$inst findITerm QN] getNet]} {
    incr loops
  }
}
if {$loops > 0} {
  utl::error FLW 962 "$loops scan flops are in no chain"
}
