name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.11595e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,447
fde,exceptions,12
fde,hold_slack_ns,0.08187
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,131.326
fde,setup_slack_ns,1.06242
fde,synth_cells,80675
fde,timed_endpoints,69294
fde,wire_length_um,4.17471e+06
