name,figure,value
tdma_cluster,bench_mcast_tile_cycles,256
tdma_cluster,bench_return_latency_cycles,8
tdma_cluster,bench_return_rate_2core_x100,200
tdma_cluster,bench_return_rate_4core_x100,200
tdma_cluster,cell_area_um2,6020.65
tdma_cluster,core_area_um2,75061.1
tdma_cluster,die_area_um2,75667.2
tdma_cluster,excepted_endpoints,500
tdma_cluster,exceptions,16
tdma_cluster,hold_slack_ns,0.002126
tdma_cluster,max_delays_ns,0.943
tdma_cluster,period_ns,0.943
tdma_cluster,power_mw,268.865
tdma_cluster,setup_slack_ns,0.003965
tdma_cluster,synth_cells,21918
tdma_cluster,timed_endpoints,37051
tdma_cluster,wire_length_um,790586
tdma_copy,bench_mcast_tile_cycles,256
tdma_copy,bench_return_latency_cycles,8
tdma_copy,bench_return_rate_2core_x100,200
tdma_copy,bench_return_rate_4core_x100,200
tdma_copy,cell_area_um2,4784.56
tdma_copy,core_area_um2,14287.9
tdma_copy,die_area_um2,14817
tdma_copy,excepted_endpoints,0
tdma_copy,exceptions,4
tdma_copy,hold_slack_ns,0.001721
tdma_copy,period_ns,0.943
tdma_copy,power_mw,62.3417
tdma_copy,setup_slack_ns,0.031806
tdma_copy,synth_cells,26137
tdma_copy,timed_endpoints,29246
tdma_copy,wire_length_um,220964
tdma_copy-eco,bench_mcast_tile_cycles,256
tdma_copy-eco,bench_return_latency_cycles,8
tdma_copy-eco,bench_return_rate_2core_x100,200
tdma_copy-eco,bench_return_rate_4core_x100,200
tdma_copy-eco,cell_area_um2,4784.81
tdma_copy-eco,core_area_um2,14287.9
tdma_copy-eco,die_area_um2,14817
tdma_copy-eco,excepted_endpoints,0
tdma_copy-eco,exceptions,4
tdma_copy-eco,hold_slack_ns,0.00172
tdma_copy-eco,period_ns,0.943
tdma_copy-eco,power_mw,62.3421
tdma_copy-eco,setup_slack_ns,0.031763
tdma_copy-eco,synth_cells,26118
tdma_copy-eco,timed_endpoints,29246
tdma_copy-eco,wire_length_um,221390
