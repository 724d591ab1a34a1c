# pcon functional constraints

# Core clock, east edge
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Link clock, west edge
create_clock -name clk_link -period 1234.568 [get_ports clk_link]
set_clock_uncertainty -setup 37 [get_clocks clk_link]
set_clock_uncertainty -hold 8 [get_clocks clk_link]

# Propagate once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the test controls at their functional values in sign-off only
if {[info exists ::env(SIGNOFF_MODE)]} {
  # The flow leaves scan_enable and scan_mode free so that hold repair also covers the shift paths.
  set_case_analysis 0 [get_ports scan_enable]
  set_case_analysis 0 [get_ports scan_mode]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean register clock arrival
source /opt/signoff/sdc.tcl
set link_edge [at_mean_arrival clk_link]
set core_edge [at_mean_arrival clk_core]

# West edge, link clock
set link_inputs [get_ports {rx_data[*] rx_control[*] rx_valid cfg_rsp_ready}]
set_input_delay {*}$link_edge -max 500 $link_inputs
set_input_delay {*}$link_edge -min 0 $link_inputs
set link_outputs [get_ports {cfg_rsp_data[*] cfg_rsp_valid}]
set_output_delay {*}$link_edge -max 550 $link_outputs
set_output_delay {*}$link_edge -min 0 $link_outputs

# East edge, core clock
set_input_delay {*}$core_edge -max 450 [get_ports tx_ready]
set_input_delay {*}$core_edge -min 0 [get_ports tx_ready]
set core_outputs [get_ports {tx_chars[*] tx_valid}]
set_output_delay {*}$core_edge -max 400 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# South edge, scan chains of each domain
set_input_delay {*}$core_edge -max 500 [get_ports {scan_in_core[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in_core[*]}]
set_output_delay {*}$core_edge -max 500 [get_ports {scan_out_core[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out_core[*]}]
set_input_delay {*}$link_edge -max 500 [get_ports {scan_in_link[*]}]
set_input_delay {*}$link_edge -min 0 [get_ports {scan_in_link[*]}]
set_output_delay {*}$link_edge -max 500 [get_ports {scan_out_link[*]}]
set_output_delay {*}$link_edge -min 0 [get_ports {scan_out_link[*]}]

# South edge, test controls reaching both domains
set test_controls [get_ports {scan_enable scan_mode}]
set_input_delay {*}$core_edge -max 500 $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set_input_delay {*}$link_edge -max 500 -add_delay $test_controls
set_input_delay {*}$link_edge -min 0 -add_delay $test_controls
if {![info exists ::env(SIGNOFF_MODE)]} {
  # The test controls change only in shift, whose 10 ns cycle leaves 7 ns after the tester's 3 ns, so the flow bounds them by that and not by the functional period.
  set_max_delay 7000 -from $test_controls
}

# Asynchronous resets
set resets [get_ports {rst_core_n rst_link_n}]
# Each reset is asserted asynchronously and released through its own synchronizer, so its paths get a one-period bound instead of a clocked check.
set_max_delay -ignore_clock_latency 889 -from $resets
# Reset release is synchronized inside the block, so no hold check applies from the pin.
set_false_path -hold -from $resets

# Crossings between the asynchronous clocks
# Every link-to-core path passes a Gray pointer, toggle or level synchronizer, so it is bounded to one core period instead of timed as synchronous.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk_link] -to [get_clocks clk_core]
# Every core-to-link path passes the same kind of synchronizer, with the same one-period bound.
set_max_delay -ignore_clock_latency 889 -from [get_clocks clk_core] -to [get_clocks clk_link]
# The clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
