# pcon timing by clock and unit

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(PCON_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

# Unit of a pin: the first level of its path, or the port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  set parts [split $name /]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

# Setup and hold per clock
foreach clock {clk_core clk_link} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint]
    set worst 0.0
    set total 0.0
    foreach path_end $paths {
      set slack [$path_end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "%-9s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing endpoints" $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $paths]]
  }
}

# Worst setup paths grouped by clock and by start and end unit
set classes {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 50 -unique_paths_to_endpoint] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set clock [get_name [$path_end target_clk]]
  set key "$clock [unit_of $start] [unit_of $end]"
  set slack [sta::time_sta_ui [$path_end slack]]
  if {![dict exists $classes $key]} {
    dict set classes $key [list $slack 0 [get_full_name $start] [get_full_name $end]]
  }
  dict set classes $key [lreplace [dict get $classes $key] 1 1 [expr {[lindex [dict get $classes $key] 1] + 1}]]
}
puts "\nSetup classes with paths under 50 ps of slack"
puts [format "%-9s %-18s %-18s %8s %6s  %s" clock from to worst count "worst path"]
set ranked {}
dict for {key value} $classes {
  lappend ranked [concat $key $value]
}
foreach row [lsort -real -index 3 $ranked] {
  lassign $row clock from to worst count start end
  puts [format "%-9s %-18s %-18s %8.1f %6d  %s -> %s" $clock $from $to $worst $count $start $end]
}

# Worst path of each clock in full
foreach clock {clk_core clk_link} {
  puts "\nWorst setup path to $clock"
  report_checks -path_delay max -to [get_clocks $clock] -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Cell mix
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "\nCells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
report_design_area
