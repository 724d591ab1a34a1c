# pcon timing by clock after routing

# Unit of a pin: the first level of its path, or the port
proc route_unit {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

# Setup and hold per clock, worst over the loaded corners
foreach clock {clk_core clk_link} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint]
    set worst 0.0
    set total 0.0
    foreach path_end $paths {
      set worst [expr {min($worst, [$path_end slack])}]
      set total [expr {$total + [$path_end slack]}]
    }
    puts [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $paths]]
  }
}

# Failing setup endpoints by clock and by start and end unit
set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  set key "[get_name [$path_end target_clk]] [route_unit $start] [route_unit [get_property $path_end endpoint]]"
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
  set entry [dict get $classes $key]
  dict set classes $key [lreplace $entry 1 1 [expr {[lindex $entry 1] + 1}]]
}
puts "Failing setup endpoints by class"
set ranked {}
dict for {key value} $classes {
  lappend ranked [concat $key $value]
}
foreach row [lsort -real -index 3 $ranked] {
  lassign $row clock from to worst count start end
  puts [format "  %-9s %-14s %-14s %8.1f %6d  %s -> %s" $clock $from $to $worst $count $start $end]
}

# Worst setup path in full
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Tree figures on routed wires
source [file join [file dirname [info script]] clock_report.tcl]
