name,figure,value
lenc,bench_ofdma_bits_per_cycle,16.39
lenc,bench_worst_code_bits_per_cycle,16.98
lenc,cell_area_um2,11878.4
lenc,core_area_um2,67957.3
lenc,die_area_um2,70260.2
lenc,excepted_endpoints,8
lenc,exceptions,7
lenc,hold_slack_ns,0.010284
lenc,max_delays_ns,3
lenc,period_ns,1
lenc,power_mw,127.747
lenc,setup_slack_ns,0.033268
lenc,synth_cells,65652
lenc,timed_endpoints,69448
lenc,wire_length_um,607256
