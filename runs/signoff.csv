name,figure,value
mimo_tile,bench_latency_cycles,8
mimo_tile,bench_loop_cycles,17
mimo_tile,bench_symbols_per_cycle,16
mimo_tile,cell_area_um2,1677.75
mimo_tile,core_area_um2,2456.44
mimo_tile,die_area_um2,2555.82
mimo_tile,excepted_endpoints,0
mimo_tile,exceptions,2
mimo_tile,hold_slack_ns,0.009304
mimo_tile,period_ns,0.909
mimo_tile,power_mw,5.19004
mimo_tile,setup_slack_ns,0.027743
mimo_tile,synth_cells,10148
mimo_tile,timed_endpoints,5656
mimo_tile,wire_length_um,54343.5
