name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.07106e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,447
fde,exceptions,12
fde,hold_slack_ns,0.077923
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,128.661
fde,setup_slack_ns,0.928784
fde,synth_cells,80874
fde,timed_endpoints,69988
fde,wire_length_um,4.14909e+06
fde_narrow,bench_bit_rate_mbps,19.501
fde_narrow,bench_weights_ready_cycles,590
fde_narrow,cell_area_um2,1.07268e+06
fde_narrow,core_area_um2,3.62311e+06
fde_narrow,die_area_um2,3.70414e+06
fde_narrow,excepted_endpoints,447
fde_narrow,exceptions,12
fde_narrow,hold_slack_ns,0.075813
fde_narrow,max_delays_ns,26
fde_narrow,period_ns,12.82
fde_narrow,power_mw,128.799
fde_narrow,setup_slack_ns,0.557689
fde_narrow,synth_cells,80874
fde_narrow,timed_endpoints,69988
fde_narrow,wire_length_um,4.15312e+06
fde_narrow_eco1,bench_bit_rate_mbps,19.501
fde_narrow_eco1,bench_weights_ready_cycles,590
fde_narrow_eco1,cell_area_um2,1.07353e+06
fde_narrow_eco1,core_area_um2,3.62311e+06
fde_narrow_eco1,die_area_um2,3.70414e+06
fde_narrow_eco1,excepted_endpoints,451
fde_narrow_eco1,exceptions,12
fde_narrow_eco1,hold_slack_ns,0.075813
fde_narrow_eco1,max_delays_ns,26
fde_narrow_eco1,period_ns,12.82
fde_narrow_eco1,power_mw,128.833
fde_narrow_eco1,setup_slack_ns,0.557687
fde_narrow_eco1,synth_cells,80935
fde_narrow_eco1,timed_endpoints,70005
fde_narrow_eco1,wire_length_um,4.17157e+06
