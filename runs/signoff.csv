name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.05168e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,447
fde,exceptions,12
fde,hold_slack_ns,0.081894
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,107.4
fde,setup_slack_ns,0.709387
fde,synth_cells,76982
fde,timed_endpoints,68998
fde,wire_length_um,3.92762e+06
fde_narrow,bench_bit_rate_mbps,19.501
fde_narrow,bench_weights_ready_cycles,590
fde_narrow,cell_area_um2,1.05339e+06
fde_narrow,core_area_um2,3.62311e+06
fde_narrow,die_area_um2,3.70414e+06
fde_narrow,excepted_endpoints,447
fde_narrow,exceptions,12
fde_narrow,hold_slack_ns,0.080955
fde_narrow,max_delays_ns,26
fde_narrow,period_ns,12.82
fde_narrow,power_mw,107.548
fde_narrow,setup_slack_ns,0.55561
fde_narrow,synth_cells,76982
fde_narrow,timed_endpoints,68998
fde_narrow,wire_length_um,3.93436e+06
fde_narrow_eco1,bench_bit_rate_mbps,19.501
fde_narrow_eco1,bench_weights_ready_cycles,590
fde_narrow_eco1,cell_area_um2,1.05429e+06
fde_narrow_eco1,core_area_um2,3.62311e+06
fde_narrow_eco1,die_area_um2,3.70414e+06
fde_narrow_eco1,excepted_endpoints,451
fde_narrow_eco1,exceptions,12
fde_narrow_eco1,hold_slack_ns,0.080686
fde_narrow_eco1,max_delays_ns,26
fde_narrow_eco1,period_ns,12.82
fde_narrow_eco1,power_mw,107.575
fde_narrow_eco1,setup_slack_ns,0.55561
fde_narrow_eco1,synth_cells,77038
fde_narrow_eco1,timed_endpoints,69015
fde_narrow_eco1,wire_length_um,3.94923e+06
fde_narrow_eco2,bench_bit_rate_mbps,19.501
fde_narrow_eco2,bench_weights_ready_cycles,590
fde_narrow_eco2,cell_area_um2,1.05429e+06
fde_narrow_eco2,core_area_um2,3.62311e+06
fde_narrow_eco2,die_area_um2,3.70414e+06
fde_narrow_eco2,excepted_endpoints,451
fde_narrow_eco2,exceptions,12
fde_narrow_eco2,hold_slack_ns,0.080686
fde_narrow_eco2,max_delays_ns,26
fde_narrow_eco2,period_ns,12.82
fde_narrow_eco2,power_mw,107.575
fde_narrow_eco2,setup_slack_ns,0.55561
fde_narrow_eco2,synth_cells,77042
fde_narrow_eco2,timed_endpoints,69015
fde_narrow_eco2,wire_length_um,3.9494e+06
