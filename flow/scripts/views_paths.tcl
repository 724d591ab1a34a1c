# pcon path and clock figures

set views_named_inputs {rx_data[0] rx_valid cfg_rsp_ready tx_ready scan_in_core[0] scan_in_link[0] scan_enable rst_core_n
  rst_link_n}
set views_named_outputs {cfg_rsp_data[0] cfg_rsp_valid tx_chars[63] tx_valid scan_out_core[0] scan_out_link[7]}

# Print one line per worst path: corner, key, slack in ps, and the pin at the far end
proc views_worst_path {out corner key side args} {
  set ends [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out [join [list $corner $key $side none -] \t]
    return
  }
  set path_end [lindex $ends 0]
  set slack [format %.4f [get_property $path_end slack]]
  set far [get_full_name [get_property $path_end endpoint]]
  if {[string match {to *} $key]} {
    set far [get_full_name [get_property $path_end startpoint]]
  }
  puts $out [join [list $corner $key $side $slack $far] \t]
}

# Write the worst setup and hold of every clock pair and of the named ports at each corner
proc write_path_figures {path corners} {
  set out [open $path w]
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  foreach corner $corners {
    foreach launch [lsort $clocks] {
      foreach capture [lsort $clocks] {
        foreach side {max min} {
          views_worst_path $out $corner "clocks $launch $capture" $side \
            -from [get_clocks $launch] -to [get_clocks $capture]
        }
      }
    }
    foreach port $::views_named_inputs {
      foreach side {max min} {
        views_worst_path $out $corner "from $port" $side -from [get_ports $port]
      }
    }
    foreach port $::views_named_outputs {
      foreach side {max min} {
        views_worst_path $out $corner "to $port" $side -to [get_ports $port]
      }
    }
  }
  close $out
  puts "Wrote the path figures of [llength $corners] corners to $path"
}

# Early and late latency of a clock pin's rising edge at each corner, in ps
proc views_pin_latency {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      set key [list $clock $corner $side]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } elseif {$side eq "min"} {
        dict set found $key [expr {min($time, [dict get $found $key])}]
      } else {
        dict set found $key [expr {max($time, [dict get $found $key])}]
      }
    }
    $paths finish
  }
  return $found
}

# Write the insertion delay of every register and SRAM clock pin at each corner
# Clock gates are not sinks and are left out. A slack report first brings every arrival up to date.
proc write_clock_figures {path} {
  report_worst_slack -max
  set out [open $path w]
  puts $out [join {clock corner kind pin early_ps late_ps} \t]
  set count 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[string match fakeram* $cell] ? "sram" : "register"}]
    dict for {key time} [views_pin_latency $pin] {
      lassign $key clock corner side
      dict set latencies [list $clock $corner [get_full_name $pin]] $side $time
      dict set kinds [get_full_name $pin] $kind
    }
    incr count
  }
  dict for {key sides} $latencies {
    lassign $key clock corner name
    if {[dict exists $sides min] && [dict exists $sides max]} {
      puts $out [join [list $clock $corner [dict get $kinds $name] $name \
        [format %.2f [dict get $sides min]] [format %.2f [dict get $sides max]]] \t]
    }
  }
  close $out
  puts "Wrote the clock arrivals of $count clock pins to $path"
}
