# pcon port paths, flat or through the timing model

set corner $::env(VIEWS_CORNER)
set model [info exists ::env(VIEWS_MODEL)]

if {$model} {
  read_liberty $::env(VIEWS_MODEL)

  # Wrap the model in a top module with the block's ports, as the netlist declares them
  set declarations {}
  set file [open $::env(VIEWS_NETLIST)]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    }
  }
  close $file
  if {![llength $declarations]} {
    error "No port declaration found in $::env(VIEWS_NETLIST)"
  }
  set names [lmap declaration $declarations {lindex $declaration 2}]
  set wrapper [file join $::env(VIEWS_WORK) pcon_context.v]
  set out [open $wrapper w]
  puts $out "module pcon_context ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $out "  $direction $range $name;"
  }
  puts $out "  pcon u_pcon ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design pcon_context
} else {
  source [file join [file dirname [info script]] views_corners.tcl]
  read_corner_liberty [list $corner]
  read_db $::env(VIEWS_ODB)
}

# Read the hand-off constraints without port delays and drivers
# The model hides every cell and pin inside the block, so its session also drops the commands that name them.
set skipped {current_design set_input_delay set_output_delay set_driving_cell}
set file [open $::env(VIEWS_SDC)]
set command ""
set kept 0
set dropped 0
while {[gets $file line] >= 0} {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  regexp {^\S+} $text name
  if {$name in $skipped || ($model && [regexp {get_pins|get_cells|get_lib_cells} $text])} {
    incr dropped
    continue
  }
  uplevel #0 $text
  incr kept
}
close $file
puts "Kept $kept commands of $::env(VIEWS_SDC) and left out $dropped"

# Count every data port from its clock edge at the block's pin, with no external delay
set link_inputs [get_ports {rx_data[*] rx_control[*] rx_valid cfg_rsp_ready}]
set_input_delay 0 -clock clk_link -max $link_inputs
set_input_delay 0 -clock clk_link -min $link_inputs
set link_outputs [get_ports {cfg_rsp_data[*] cfg_rsp_valid}]
set_output_delay 0 -clock clk_link -max $link_outputs
set_output_delay 0 -clock clk_link -min $link_outputs
set_input_delay 0 -clock clk_core -max [get_ports tx_ready]
set_input_delay 0 -clock clk_core -min [get_ports tx_ready]
set core_outputs [get_ports {tx_chars[*] tx_valid}]
set_output_delay 0 -clock clk_core -max $core_outputs
set_output_delay 0 -clock clk_core -min $core_outputs

# Read the parasitics once the loads are set
if {!$model} {
  read_spef $::env(VIEWS_SPEF)
}

# Print the worst setup and hold path of each port
set out [open $::env(VIEWS_OUT) w]
foreach port {rx_data[0] rx_data[31] rx_control[0] rx_valid cfg_rsp_ready tx_ready} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach path_end [lrange $ends 0 0] {
      puts $out [join [list $corner $port in $side [format %.2f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end endpoint]]] \t]
    }
  }
}
foreach port {cfg_rsp_data[0] cfg_rsp_data[31] cfg_rsp_valid tx_chars[0] tx_chars[63] tx_valid} {
  foreach side {max min} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    foreach path_end [lrange $ends 0 0] {
      puts $out [join [list $corner $port out $side [format %.2f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]]] \t]
    }
  }
}
close $out
puts "Wrote the port paths at $corner to $::env(VIEWS_OUT)"
