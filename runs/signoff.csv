name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.11835e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,447
fde,exceptions,12
fde,hold_slack_ns,0.08381
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,131.489
fde,setup_slack_ns,0.078975
fde,synth_cells,80675
fde,timed_endpoints,69294
fde,wire_length_um,4.18066e+06
fde_narrow,bench_bit_rate_mbps,19.501
fde_narrow,bench_weights_ready_cycles,590
fde_narrow,cell_area_um2,1.11976e+06
fde_narrow,core_area_um2,3.62311e+06
fde_narrow,die_area_um2,3.70414e+06
fde_narrow,excepted_endpoints,447
fde_narrow,exceptions,12
fde_narrow,hold_slack_ns,0.083805
fde_narrow,max_delays_ns,26
fde_narrow,period_ns,12.82
fde_narrow,power_mw,131.716
fde_narrow,setup_slack_ns,0.076074
fde_narrow,synth_cells,80675
fde_narrow,timed_endpoints,69294
fde_narrow,wire_length_um,4.19889e+06
