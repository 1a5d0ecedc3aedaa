name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.06634e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,447
fde,exceptions,12
fde,hold_slack_ns,0.083994
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,128.611
fde,setup_slack_ns,0.896771
fde,synth_cells,80874
fde,timed_endpoints,69956
fde,wire_length_um,4.16224e+06
fde_narrow,bench_bit_rate_mbps,19.501
fde_narrow,bench_weights_ready_cycles,590
fde_narrow,cell_area_um2,1.06781e+06
fde_narrow,core_area_um2,3.62311e+06
fde_narrow,die_area_um2,3.70414e+06
fde_narrow,excepted_endpoints,447
fde_narrow,exceptions,12
fde_narrow,hold_slack_ns,0.080815
fde_narrow,max_delays_ns,26
fde_narrow,period_ns,12.82
fde_narrow,power_mw,128.778
fde_narrow,setup_slack_ns,0.680266
fde_narrow,synth_cells,80874
fde_narrow,timed_endpoints,69956
fde_narrow,wire_length_um,4.16985e+06
