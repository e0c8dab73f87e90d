name,figure,value
txs,bench_cycles_per_block,11.881
txs,cell_area_um2,17618.1
txs,core_area_um2,53934.3
txs,die_area_um2,56015.2
txs,excepted_endpoints,12538
txs,exceptions,32
txs,hold_slack_ns,0.006788
txs,max_delays_ns,16.311
txs,period_ns,1.111
txs,power_mw,88.5894
txs,setup_slack_ns,0.030524
txs,synth_cells,96614
txs,timed_endpoints,105385
txs,wire_length_um,692037
txs_1ghz,bench_cycles_per_block,13.2
txs_1ghz,cell_area_um2,17687.8
txs_1ghz,core_area_um2,53934.3
txs_1ghz,die_area_um2,56015.2
txs_1ghz,excepted_endpoints,12538
txs_1ghz,exceptions,32
txs_1ghz,hold_slack_ns,0.008712
txs_1ghz,max_delays_ns,16.2
txs_1ghz,period_ns,1
txs_1ghz,power_mw,98.2875
txs_1ghz,setup_slack_ns,0.022918
txs_1ghz,synth_cells,96679
txs_1ghz,timed_endpoints,105385
txs_1ghz,wire_length_um,695399
txs_eco,bench_cycles_per_block,11.881
txs_eco,cell_area_um2,17619.6
txs_eco,core_area_um2,53934.3
txs_eco,die_area_um2,56015.2
txs_eco,excepted_endpoints,12538
txs_eco,exceptions,32
txs_eco,hold_slack_ns,0.006788
txs_eco,max_delays_ns,16.311
txs_eco,period_ns,1.111
txs_eco,power_mw,88.5894
txs_eco,setup_slack_ns,0.030524
txs_eco,synth_cells,96679
txs_eco,timed_endpoints,105385
txs_eco,wire_length_um,692182
