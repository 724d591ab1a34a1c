# pcon pin sides

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($micron)}]

# Port names matching any of the patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Clocks enter at the middle of their edges
set middle [expr {$die_height / 2.0}]
set clock_span "[expr {$middle - 4.0}]-[expr {$middle + 4.0}]"
set_io_pin_constraint -pin_names clk_link -region left:$clock_span
set_io_pin_constraint -pin_names clk_core -region right:$clock_span

# West edge, link domain
set west [ports_matching {rx_* cfg_rsp_* rst_link_n}]
set_io_pin_constraint -pin_names $west -region left:*
utl::info FLW 921 "West edge: [llength $west] pins and clk_link"

# East edge, core domain
set east [ports_matching {tx_* rst_core_n}]
set_io_pin_constraint -pin_names $east -region right:*
utl::info FLW 922 "East edge: [llength $east] pins and clk_core"

# South edge, either side of the small SRAMs
set sram_left [$die xMax]
set sram_right [$die xMin]
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set sram_left [expr {min($sram_left, [$box xMin])}]
    set sram_right [expr {max($sram_right, [$box xMax])}]
  }
}
if {$sram_left >= $sram_right} {
  utl::error FLW 923 "The small SRAMs are not placed"
}
set link_span "[expr {[$die xMin] / double($micron) + 5.0}]-[expr {$sram_left / double($micron) - 2.0}]"
set core_span "[expr {$sram_right / double($micron) + 2.0}]-[expr {[$die xMax] / double($micron) - 5.0}]"
set south_link [ports_matching {scan_in_link* scan_out_link* scan_enable scan_mode}]
set south_core [ports_matching {scan_in_core* scan_out_core*}]
set_io_pin_constraint -pin_names $south_link -region bottom:$link_span
set_io_pin_constraint -pin_names $south_core -region bottom:$core_span
utl::info FLW 924 "South edge: [llength $south_link] pins at $link_span um, [llength $south_core] at $core_span um"
