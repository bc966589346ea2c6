name,figure,value
txs_slice,bench_cycles_per_flit,6
txs_slice,bench_power_from_ns,5368.4
txs_slice,bench_power_to_ns,8043.9
txs_slice,cell_area_um2,5651.75
txs_slice,core_area_um2,21242.2
txs_slice,die_area_um2,21902.1
txs_slice,excepted_endpoints,0
txs_slice,exceptions,8
txs_slice,hold_slack_ns,0.008071
txs_slice,period_ns,1.111
txs_slice,power_mw,34.2592
txs_slice,setup_slack_ns,0.015762
txs_slice,synth_cells,37387
txs_slice,timed_endpoints,35595
txs_slice,wire_length_um,322904
txs_top,bench_cycles_per_flit,6
txs_top,bench_power_from_ns,5368.4
txs_top,bench_power_to_ns,8043.9
txs_top,cell_area_um2,7155.28
txs_top,core_area_um2,135238
txs_top,die_area_um2,136929
txs_top,excepted_endpoints,1315
txs_top,exceptions,18
txs_top,hold_slack_ns,0.003522
txs_top,max_delays_ns,11.911
txs_top,period_ns,1.111
txs_top,power_mw,171.12
txs_top,setup_slack_ns,0.018383
txs_top,synth_cells,28571
txs_top,timed_endpoints,64877
txs_top,wire_length_um,722291
