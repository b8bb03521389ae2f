name,figure,value
vmac,bench_fir_utilization_pct,95.47
vmac,cell_area_um2,10343.6
vmac,core_area_um2,133543
vmac,die_area_um2,138722
vmac,excepted_endpoints,26176
vmac,exceptions,9
vmac,hold_slack_ns,0.006975
vmac,max_delays_ns,12.909
vmac,period_ns,0.909
vmac,power_mw,485.109
vmac,setup_slack_ns,0.007401
vmac,synth_cells,42217
vmac,timed_endpoints,71692
vmac,wire_length_um,1.21074e+06
vmac_slice,bench_fir_utilization_pct,95.47
vmac_slice,cell_area_um2,4103.05
vmac_slice,core_area_um2,10306.3
vmac_slice,die_area_um2,10749.5
vmac_slice,excepted_endpoints,0
vmac_slice,exceptions,1
vmac_slice,hold_slack_ns,0.000896
vmac_slice,period_ns,0.909
vmac_slice,power_mw,59.5394
vmac_slice,setup_slack_ns,0.06606
vmac_slice,synth_cells,23444
vmac_slice,timed_endpoints,20879
vmac_slice,wire_length_um,154324
