name,figure,value
pcon,bench_cycles,39589
pcon,bench_payload_bytes_lost,0
pcon,bench_power_from_ns,11598
pcon,bench_power_to_ns,19099
pcon,bench_tx_chars_per_ready_cycle,4
pcon,cell_area_um2,6356.01
pcon,core_area_um2,35481.9
pcon,die_area_um2,37198.8
pcon,excepted_endpoints,1186
pcon,exceptions,17
pcon,hold_slack_ns,0.009932
pcon,max_delays_ns,0.889
pcon,period_ns,0.889
pcon,power_mw,13.0574
pcon,setup_slack_ns,0.009319
pcon,synth_cells,36404
pcon,timed_endpoints,32496
pcon,wire_length_um,410923
