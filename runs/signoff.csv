name,figure,value
fde,bench_bit_rate_mbps,19.501
fde,bench_weights_ready_cycles,590
fde,cell_area_um2,1.05614e+06
fde,core_area_um2,3.7369e+06
fde,die_area_um2,3.81936e+06
fde,excepted_endpoints,449
fde,exceptions,12
fde,hold_slack_ns,0.072829
fde,max_delays_ns,26
fde,period_ns,12.82
fde,power_mw,106.926
fde,setup_slack_ns,0.909276
fde,synth_cells,77389
fde,timed_endpoints,68921
fde,wire_length_um,3.85864e+06
fde_narrow,bench_bit_rate_mbps,19.501
fde_narrow,bench_weights_ready_cycles,590
fde_narrow,cell_area_um2,1.05758e+06
fde_narrow,core_area_um2,3.62311e+06
fde_narrow,die_area_um2,3.70414e+06
fde_narrow,excepted_endpoints,449
fde_narrow,exceptions,12
fde_narrow,hold_slack_ns,0.072802
fde_narrow,max_delays_ns,26
fde_narrow,period_ns,12.82
fde_narrow,power_mw,107.067
fde_narrow,setup_slack_ns,0.812579
fde_narrow,synth_cells,77389
fde_narrow,timed_endpoints,68921
fde_narrow,wire_length_um,3.86369e+06
fde_narrow_eco1,bench_bit_rate_mbps,19.501
fde_narrow_eco1,bench_weights_ready_cycles,590
fde_narrow_eco1,cell_area_um2,1.05873e+06
fde_narrow_eco1,core_area_um2,3.62311e+06
fde_narrow_eco1,die_area_um2,3.70414e+06
fde_narrow_eco1,excepted_endpoints,453
fde_narrow_eco1,exceptions,12
fde_narrow_eco1,hold_slack_ns,0.077074
fde_narrow_eco1,max_delays_ns,26
fde_narrow_eco1,period_ns,12.82
fde_narrow_eco1,power_mw,107.114
fde_narrow_eco1,setup_slack_ns,0.81258
fde_narrow_eco1,synth_cells,77443
fde_narrow_eco1,timed_endpoints,68938
fde_narrow_eco1,wire_length_um,3.8979e+06
fde_narrow_eco2,bench_bit_rate_mbps,19.501
fde_narrow_eco2,bench_weights_ready_cycles,590
fde_narrow_eco2,cell_area_um2,1.08219e+06
fde_narrow_eco2,core_area_um2,3.62311e+06
fde_narrow_eco2,die_area_um2,3.70414e+06
fde_narrow_eco2,excepted_endpoints,451
fde_narrow_eco2,exceptions,12
fde_narrow_eco2,hold_slack_ns,0.075364
fde_narrow_eco2,max_delays_ns,26
fde_narrow_eco2,period_ns,12.82
fde_narrow_eco2,power_mw,130.669
fde_narrow_eco2,setup_slack_ns,0.449702
fde_narrow_eco2,synth_cells,80939
fde_narrow_eco2,timed_endpoints,70523
fde_narrow_eco2,wire_length_um,4.24694e+06
