name,figure,value
mimo_tile,cell_area_um2,1656.64
mimo_tile,core_area_um2,2449.91
mimo_tile,die_area_um2,2547.42
mimo_tile,excepted_endpoints,0
mimo_tile,exceptions,2
mimo_tile,hold_slack_ns,0.002397
mimo_tile,period_ns,0.909
mimo_tile,power_mw,8.25527
mimo_tile,setup_slack_ns,0.094555
mimo_tile,synth_cells,10423
mimo_tile,timed_endpoints,5656
mimo_tile,wire_length_um,48612.5
mimo_tile_1200,cell_area_um2,1656.64
mimo_tile_1200,core_area_um2,2449.91
mimo_tile_1200,die_area_um2,2547.42
mimo_tile_1200,excepted_endpoints,0
mimo_tile_1200,exceptions,2
mimo_tile_1200,hold_slack_ns,0.002397
mimo_tile_1200,period_ns,0.833
mimo_tile_1200,power_mw,9.00675
mimo_tile_1200,setup_slack_ns,0.018555
mimo_tile_1200,synth_cells,10423
mimo_tile_1200,timed_endpoints,5656
mimo_tile_1200,wire_length_um,48612.5
satinwood_mimo,bench_latency_cycles,8
satinwood_mimo,bench_loop_cycles,17
satinwood_mimo,bench_symbols_per_cycle,16
satinwood_mimo,cell_area_um2,6704.12
satinwood_mimo,core_area_um2,85975.3
satinwood_mimo,die_area_um2,86607.5
satinwood_mimo,excepted_endpoints,472
satinwood_mimo,exceptions,14
satinwood_mimo,hold_slack_ns,0.003084
satinwood_mimo,max_delays_ns,10.909
satinwood_mimo,period_ns,0.909
satinwood_mimo,power_mw,154.058
satinwood_mimo,setup_slack_ns,0.094424
satinwood_mimo,synth_cells,35967
satinwood_mimo,timed_endpoints,38056
satinwood_mimo,wire_length_um,723742
satinwood_mimo_1200,bench_latency_cycles,8
satinwood_mimo_1200,bench_loop_cycles,17
satinwood_mimo_1200,bench_symbols_per_cycle,16
satinwood_mimo_1200,cell_area_um2,6704.12
satinwood_mimo_1200,core_area_um2,85975.3
satinwood_mimo_1200,die_area_um2,86607.5
satinwood_mimo_1200,excepted_endpoints,472
satinwood_mimo_1200,exceptions,14
satinwood_mimo_1200,hold_slack_ns,0.003084
satinwood_mimo_1200,max_delays_ns,10.833
satinwood_mimo_1200,period_ns,0.833
satinwood_mimo_1200,power_mw,167.259
satinwood_mimo_1200,setup_slack_ns,0.018424
satinwood_mimo_1200,synth_cells,35967
satinwood_mimo_1200,timed_endpoints,38056
satinwood_mimo_1200,wire_length_um,723742
satinwood_mimo_eco1,bench_latency_cycles,8
satinwood_mimo_eco1,bench_loop_cycles,17
satinwood_mimo_eco1,bench_symbols_per_cycle,16
satinwood_mimo_eco1,cell_area_um2,6459.81
satinwood_mimo_eco1,core_area_um2,85975.3
satinwood_mimo_eco1,die_area_um2,86607.5
satinwood_mimo_eco1,excepted_endpoints,468
satinwood_mimo_eco1,exceptions,14
satinwood_mimo_eco1,hold_slack_ns,0.005583
satinwood_mimo_eco1,max_delays_ns,10.909
satinwood_mimo_eco1,period_ns,0.909
satinwood_mimo_eco1,power_mw,150.469
satinwood_mimo_eco1,setup_slack_ns,0.032678
satinwood_mimo_eco1,synth_cells,34571
satinwood_mimo_eco1,timed_endpoints,38036
satinwood_mimo_eco1,wire_length_um,722275
satinwood_mimo_eco2,bench_latency_cycles,8
satinwood_mimo_eco2,bench_loop_cycles,17
satinwood_mimo_eco2,bench_symbols_per_cycle,16
satinwood_mimo_eco2,cell_area_um2,6407.79
satinwood_mimo_eco2,core_area_um2,85975.3
satinwood_mimo_eco2,die_area_um2,86607.5
satinwood_mimo_eco2,excepted_endpoints,472
satinwood_mimo_eco2,exceptions,14
satinwood_mimo_eco2,hold_slack_ns,0.006342
satinwood_mimo_eco2,max_delays_ns,10.909
satinwood_mimo_eco2,period_ns,0.909
satinwood_mimo_eco2,power_mw,148.532
satinwood_mimo_eco2,setup_slack_ns,0.012723
satinwood_mimo_eco2,synth_cells,35139
satinwood_mimo_eco2,timed_endpoints,38056
satinwood_mimo_eco2,wire_length_um,714046
