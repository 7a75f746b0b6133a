name,figure,value
lenc,bench_ofdma_bits_per_cycle,16.39
lenc,bench_worst_code_bits_per_cycle,16.98
lenc,cell_area_um2,11840.3
lenc,core_area_um2,67957.3
lenc,die_area_um2,70260.2
lenc,excepted_endpoints,8
lenc,exceptions,7
lenc,hold_slack_ns,0.006298
lenc,max_delays_ns,3
lenc,period_ns,1
lenc,power_mw,125.516
lenc,setup_slack_ns,0.058292
lenc,synth_cells,65433
lenc,timed_endpoints,69344
lenc,wire_length_um,596471
