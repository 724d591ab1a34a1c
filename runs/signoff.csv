name,figure,value
pcon,bench_cycles,39589
pcon,bench_payload_bytes_lost,0
pcon,bench_power_from_ns,11598
pcon,bench_power_to_ns,19099
pcon,bench_tx_chars_per_ready_cycle,4
pcon,cell_area_um2,6776.8
pcon,core_area_um2,35481.9
pcon,die_area_um2,37198.8
pcon,excepted_endpoints,1186
pcon,exceptions,17
pcon,hold_slack_ns,0.010036
pcon,max_delays_ns,0.889
pcon,period_ns,0.889
pcon,power_mw,12.8045
pcon,setup_slack_ns,0.003541
pcon,synth_cells,37112
pcon,timed_endpoints,34454
pcon,wire_length_um,397270
