name,figure,value
txs_slice,bench_cycles_per_flit,6
txs_slice,bench_power_from_ns,5368.4
txs_slice,bench_power_to_ns,8043.9
txs_slice,cell_area_um2,5559.03
txs_slice,core_area_um2,21242.2
txs_slice,die_area_um2,21902.1
txs_slice,excepted_endpoints,0
txs_slice,exceptions,8
txs_slice,hold_slack_ns,0.001431
txs_slice,period_ns,1.111
txs_slice,power_mw,34.277
txs_slice,setup_slack_ns,0.013101
txs_slice,synth_cells,36961
txs_slice,timed_endpoints,35163
txs_slice,wire_length_um,323560
