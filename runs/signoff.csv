name,figure,value
d2da,bench_replay_latency_cycles,6
d2da,bench_request_latency_max_cycles,8
d2da,bench_request_latency_min_cycles,8
d2da,bench_rx_flits_per_cycle,4
d2da,bench_single_read_beats_per_cycle,0.734
d2da,bench_single_read_rx_flits_per_cycle,2.9307
d2da,bench_tx_flits_per_cycle,4
d2da,cell_area_um2,31014.5
d2da,core_area_um2,89157.9
d2da,die_area_um2,91917.6
d2da,excepted_endpoints,4
d2da,exceptions,4
d2da,hold_slack_ns,0.007931
d2da,max_delays_ns,0.889
d2da,period_ns,0.889
d2da,power_mw,262.948
d2da,request_latency_spread_cycles,0
d2da,setup_slack_ns,0.038696
d2da,synth_cells,142551
d2da,timed_endpoints,187792
d2da,wire_length_um,2.02902e+06
