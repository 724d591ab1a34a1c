# pcon port registers

# Registers whose data comes from or goes to a port of the domain
proc port_registers {inputs outputs} {
  set names {}
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
      dict set names [get_full_name $cell] 1
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
      dict set names [get_full_name $cell] 1
    }
  }
  return [dict keys $names]
}

set port_groups {
  clk_core {{tx_ready scan_in_core[*]} {tx_chars[*] tx_valid scan_out_core[*]}}
  clk_link {{rx_data[*] rx_control[*] rx_valid cfg_rsp_ready scan_in_link[*]} {cfg_rsp_data[*] cfg_rsp_valid scan_out_link[*]}}
}
