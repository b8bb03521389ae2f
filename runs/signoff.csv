name,figure,value
vmac,bench_fir_utilization_pct,95.47
vmac,cell_area_um2,10327.4
vmac,core_area_um2,133543
vmac,die_area_um2,138722
vmac,excepted_endpoints,296
vmac,exceptions,9
vmac,hold_slack_ns,0.004286
vmac,max_delays_ns,12.909
vmac,period_ns,0.909
vmac,power_mw,484.352
vmac,setup_slack_ns,0.005095
vmac,synth_cells,42192
vmac,timed_endpoints,58746
vmac,wire_length_um,1.20039e+06
vmac_slice,bench_fir_utilization_pct,95.47
vmac_slice,cell_area_um2,4082.66
vmac_slice,core_area_um2,10306.3
vmac_slice,die_area_um2,10749.5
vmac_slice,excepted_endpoints,0
vmac_slice,exceptions,2
vmac_slice,hold_slack_ns,0.008031
vmac_slice,period_ns,0.909
vmac_slice,power_mw,59.4756
vmac_slice,setup_slack_ns,0.067529
vmac_slice,synth_cells,23444
vmac_slice,timed_endpoints,16840
vmac_slice,wire_length_um,154654
