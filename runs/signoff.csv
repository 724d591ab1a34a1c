name,figure,value
pcon,bench_cycles,39589
pcon,bench_payload_bytes_lost,0
pcon,bench_power_from_ns,11598
pcon,bench_power_to_ns,19099
pcon,bench_tx_chars_per_ready_cycle,4
pcon,cell_area_um2,5920.17
pcon,core_area_um2,35481.9
pcon,die_area_um2,37198.8
pcon,excepted_endpoints,1180
pcon,exceptions,17
pcon,hold_slack_ns,0.009962
pcon,max_delays_ns,0.889
pcon,period_ns,0.889
pcon,power_mw,14.1427
pcon,setup_slack_ns,0.011156
pcon,synth_cells,31930
pcon,timed_endpoints,30556
pcon,wire_length_um,371517
