name,figure,value
lenc,bench_ofdma_bits_per_cycle,16.39
lenc,bench_worst_code_bits_per_cycle,16.98
lenc,cell_area_um2,11895.5
lenc,core_area_um2,67957.3
lenc,die_area_um2,70260.2
lenc,excepted_endpoints,8
lenc,exceptions,7
lenc,hold_slack_ns,0.01109
lenc,max_delays_ns,3
lenc,period_ns,1
lenc,power_mw,81.7691
lenc,setup_slack_ns,0.041546
lenc,synth_cells,65638
lenc,timed_endpoints,69572
lenc,wire_length_um,599841
lenc_eco,bench_ofdma_bits_per_cycle,16.39
lenc_eco,bench_worst_code_bits_per_cycle,16.98
lenc_eco,cell_area_um2,11913.3
lenc_eco,core_area_um2,67957.3
lenc_eco,die_area_um2,70260.2
lenc_eco,eco_cells_added_or_moved,215
lenc_eco,excepted_endpoints,8
lenc_eco,exceptions,7
lenc_eco,hold_slack_ns,0.010969
lenc_eco,max_delays_ns,3
lenc_eco,period_ns,1
lenc_eco,power_mw,81.7768
lenc_eco,setup_slack_ns,0.042112
lenc_eco,synth_cells,65896
lenc_eco,timed_endpoints,69636
lenc_eco,wire_length_um,605245
lenc_metal,bench_ofdma_bits_per_cycle,16.39
lenc_metal,bench_worst_code_bits_per_cycle,16.98
lenc_metal,cell_area_um2,11913.3
lenc_metal,core_area_um2,67957.3
lenc_metal,die_area_um2,70260.2
lenc_metal,excepted_endpoints,8
lenc_metal,exceptions,7
lenc_metal,hold_slack_ns,0.011086
lenc_metal,max_delays_ns,3
lenc_metal,metal_cells_changed,0
lenc_metal,period_ns,1
lenc_metal,power_mw,81.7768
lenc_metal,setup_slack_ns,0.041912
lenc_metal,synth_cells,65918
lenc_metal,timed_endpoints,69636
lenc_metal,wire_length_um,605377
