# pcon global route: the clock nets routed ahead of the other nets, and kept
# The router's congestion iterations rip up and reroute every net through an overflowed gcell edge, clock nets
# included. In the first layout of the mended RTL (full-12) the clock nets of the audio section, whose SRAMs leave only
# M5 and M6 above M4 and whose channel to the rate-buffer banks is full, came out at twice their length between pins:
# the net from delaybuf_102_clk_core, 42 um between its ends, ran 163 um in the global route, and the section's port
# registers came 21 to 77 ps late of the register mean after the route while the tree had them within 18 ps. Routed
# alone on the same grid the clock nets take 29,700 um in place of 31,500 and that net 43 um.
#
# The first full global_route of the stage therefore runs twice on one grid: first the clock nets alone, then every
# other net, with one track taken off each gcell edge that a clock route runs along, so that the signals are routed
# round the clock wires rather than through them. The two sets of routes are then read back as one, and the stage's
# later calls (the incremental routes after repair, and those of the ECO) pass through unchanged.
namespace eval pcon_grt {
  variable done 0
  variable results_dir $::env(RESULTS_DIR)
}

# Clock nets, as the global router counts them
proc pcon_grt::clock_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# Take one track off each gcell edge that a clock route runs along
# A route's segments run between gcell centres. A region one track pitch thick, centred on the segment, from the first
# gcell's centre to just short of the last gcell's lower edge, covers exactly the edges that the segment crosses, and
# the router takes one track (the region's thickness over the pitch) off each of them. Vias take no track.
proc pcon_grt::reserve {segment_file} {
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] getGCellGrid]
  set grid_x [$grid getGridX]
  set tile [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set count 0
  set in [open $segment_file]
  while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      continue
    }
    lassign $fields x1 y1 layer1 x2 y2 layer2
    if {$layer1 ne $layer2 || ($x1 == $x2 && $y1 == $y2)} {
      continue
    }
    set layer [$tech findLayer $layer1]
    set pitch [$layer getPitch]
    set half [expr {$pitch / 2}]
    if {$y1 == $y2} {
      set region [list [expr {min($x1, $x2)}] [expr {$y1 - $half}] \
        [expr {max($x1, $x2) - $tile / 2 - 1}] [expr {$y1 - $half + $pitch}]]
    } else {
      set region [list [expr {$x1 - $half}] [expr {min($y1, $y2)}] \
        [expr {$x1 - $half + $pitch}] [expr {max($y1, $y2) - $tile / 2 - 1}]]
    }
    grt::check_region {*}$region
    grt::add_region_adjustment {*}$region [$layer getRoutingLevel] 0.0
    incr count
  }
  close $in
  return $count
}

proc pcon_grt::route {args} {
  variable done
  variable results_dir
  set block [ord::get_db_block]

  # The clock nets alone
  set clock_nets [clock_nets]
  foreach net $clock_nets {
    grt::add_net_to_route $net
  }
  set clock_args $args
  set index [lsearch -exact $clock_args -congestion_report_file]
  if {$index >= 0} {
    incr index
    lset clock_args $index "[file rootname [lindex $clock_args $index]]_clock.rpt"
  }
  pcon_grt::stock_global_route {*}$clock_args
  set clock_segments $results_dir/5_1_grt_clock.segments
  grt::write_segments $clock_segments
  # Reading the routes back starts the router afresh, with no net left on its list
  grt::read_segments $clock_segments

  # Every other net, around the clock routes
  set reserved [reserve $clock_segments]
  set clock_names {}
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
  }
  set other 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_names [$net getName]]} {
      continue
    }
    grt::add_net_to_route $net
    incr other
  }
  utl::info FLW 933 "Clock nets routed first: [llength $clock_nets]; $reserved clock segments reserve a track for\
    the other $other nets"
  pcon_grt::stock_global_route {*}$args
  set other_segments $results_dir/5_1_grt_other.segments
  grt::write_segments $other_segments

  # Both sets of routes as one, for the parasitics, the repairs and the guides
  set all_segments $results_dir/5_1_grt.segments
  set out [open $all_segments w]
  foreach path [list $clock_segments $other_segments] {
    set in [open $path]
    fcopy $in $out
    close $in
  }
  close $out
  grt::read_segments $all_segments
  set done 1
}

if {![llength [info commands ::pcon_grt::stock_global_route]]} {
  rename ::global_route ::pcon_grt::stock_global_route
  proc ::global_route {args} {
    if {$::pcon_grt::done || [lsearch -exact $args -start_incremental] >= 0
        || [lsearch -exact $args -end_incremental] >= 0} {
      return [uplevel 1 [list ::pcon_grt::stock_global_route {*}$args]]
    }
    return [uplevel 1 [list ::pcon_grt::route {*}$args]]
  }
}
