name,figure,value
lenc,bench_ofdma_bits_per_cycle,16.39
lenc,bench_worst_code_bits_per_cycle,16.98
lenc,cell_area_um2,11854.5
lenc,core_area_um2,67957.3
lenc,die_area_um2,70260.2
lenc,excepted_endpoints,8
lenc,exceptions,7
lenc,hold_slack_ns,0.004117
lenc,max_delays_ns,3
lenc,period_ns,1
lenc,power_mw,128.018
lenc,setup_slack_ns,0.028209
lenc,synth_cells,65652
lenc,timed_endpoints,69448
lenc,wire_length_um,603423
lenc_eco,bench_ofdma_bits_per_cycle,16.39
lenc_eco,bench_worst_code_bits_per_cycle,16.98
lenc_eco,cell_area_um2,11872.2
lenc_eco,core_area_um2,67957.3
lenc_eco,die_area_um2,70260.2
lenc_eco,eco_cells_added_or_moved,212
lenc_eco,excepted_endpoints,8
lenc_eco,exceptions,7
lenc_eco,hold_slack_ns,0.012472
lenc_eco,max_delays_ns,3
lenc_eco,period_ns,1
lenc_eco,power_mw,128.029
lenc_eco,setup_slack_ns,0.028208
lenc_eco,synth_cells,65855
lenc_eco,timed_endpoints,69512
lenc_eco,wire_length_um,608866
