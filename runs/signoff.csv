name,figure,value
svc_bank,bench_cycles,3759
svc_bank,bench_latency_max_cycles,9
svc_bank,bench_latency_min_cycles,9
svc_bank,bench_ops_per_cycle,2
svc_bank,bench_wakes_per_cycle,1
svc_bank,cell_area_um2,2210.3
svc_bank,cell_energy_per_cycle_pj,2.25541
svc_bank,core_area_um2,7334.32
svc_bank,die_area_um2,7715.74
svc_bank,energy_per_cycle_pj,26.8228
svc_bank,excepted_endpoints,280
svc_bank,exceptions,8
svc_bank,hold_slack_ns,0.016046
svc_bank,max_delays_ns,1
svc_bank,period_ns,1
svc_bank,power_mw,26.8228
svc_bank,setup_slack_ns,0.069249
svc_bank,synth_cells,9476
svc_bank,timed_endpoints,17058
svc_bank,wire_length_um,93586.9
svc_bank_64x64,bench_cycles,3759
svc_bank_64x64,bench_latency_max_cycles,9
svc_bank_64x64,bench_latency_min_cycles,9
svc_bank_64x64,bench_ops_per_cycle,2
svc_bank_64x64,bench_wakes_per_cycle,1
svc_bank_64x64,cell_area_um2,2343.18
svc_bank_64x64,cell_energy_per_cycle_pj,2.34242
svc_bank_64x64,core_area_um2,9708.18
svc_bank_64x64,die_area_um2,10150.5
svc_bank_64x64,excepted_endpoints,280
svc_bank_64x64,exceptions,8
svc_bank_64x64,hold_slack_ns,0.014823
svc_bank_64x64,max_delays_ns,1
svc_bank_64x64,period_ns,1
svc_bank_64x64,power_mw,48.862
svc_bank_64x64,setup_slack_ns,0.041833
svc_bank_64x64,synth_cells,9711
svc_bank_64x64,timed_endpoints,18010
svc_bank_64x64,wire_length_um,110627
svc_bank_eco,bench_cycles,3759
svc_bank_eco,bench_latency_max_cycles,9
svc_bank_eco,bench_latency_min_cycles,9
svc_bank_eco,bench_ops_per_cycle,2
svc_bank_eco,bench_wakes_per_cycle,1
svc_bank_eco,cell_area_um2,2187.96
svc_bank_eco,core_area_um2,7334.32
svc_bank_eco,die_area_um2,7715.74
svc_bank_eco,excepted_endpoints,280
svc_bank_eco,exceptions,8
svc_bank_eco,hold_slack_ns,0.015737
svc_bank_eco,max_delays_ns,1.176
svc_bank_eco,period_ns,1.176
svc_bank_eco,power_mw,49.7737
svc_bank_eco,setup_slack_ns,0.162533
svc_bank_eco,synth_cells,9681
svc_bank_eco,timed_endpoints,17024
svc_bank_eco,wire_length_um,89936.1
svc_top,bench_cycles,3759
svc_top,bench_latency_max_cycles,9
svc_top,bench_latency_min_cycles,9
svc_top,bench_ops_per_cycle,2
svc_top,bench_wakes_per_cycle,1
svc_top,cell_area_um2,3459.69
svc_top,cell_energy_per_cycle_pj,7.68574
svc_top,core_area_um2,99826.9
svc_top,die_area_um2,101337
svc_top,energy_per_cycle_pj,222.268
svc_top,excepted_endpoints,440
svc_top,exceptions,16
svc_top,hold_slack_ns,0.010359
svc_top,latency_spread_cycles,0
svc_top,max_delays_ns,1
svc_top,period_ns,1
svc_top,power_mw,222.268
svc_top,setup_slack_ns,0.041796
svc_top,synth_cells,11968
svc_top,timed_endpoints,23234
svc_top,wire_length_um,973054
svc_top_64x64,bench_cycles,3759
svc_top_64x64,bench_latency_max_cycles,9
svc_top_64x64,bench_latency_min_cycles,9
svc_top_64x64,bench_ops_per_cycle,2
svc_top_64x64,bench_wakes_per_cycle,1
svc_top_64x64,cell_area_um2,3644.39
svc_top_64x64,cell_energy_per_cycle_pj,7.92126
svc_top_64x64,core_area_um2,126674
svc_top_64x64,die_area_um2,128388
svc_top_64x64,excepted_endpoints,440
svc_top_64x64,exceptions,16
svc_top_64x64,hold_slack_ns,0.011778
svc_top_64x64,latency_spread_cycles,0
svc_top_64x64,max_delays_ns,1
svc_top_64x64,period_ns,1
svc_top_64x64,power_mw,398.817
svc_top_64x64,setup_slack_ns,0.030085
svc_top_64x64,synth_cells,11963
svc_top_64x64,timed_endpoints,23236
svc_top_64x64,wire_length_um,1.09225e+06
svc_top_eco,bench_cycles,3759
svc_top_eco,bench_latency_max_cycles,9
svc_top_eco,bench_latency_min_cycles,9
svc_top_eco,bench_ops_per_cycle,2
svc_top_eco,bench_wakes_per_cycle,1
svc_top_eco,cell_area_um2,3422.74
svc_top_eco,core_area_um2,97275.4
svc_top_eco,die_area_um2,98765.9
svc_top_eco,excepted_endpoints,440
svc_top_eco,exceptions,16
svc_top_eco,hold_slack_ns,0.014948
svc_top_eco,latency_spread_cycles,0
svc_top_eco,max_delays_ns,1.176
svc_top_eco,period_ns,1.176
svc_top_eco,power_mw,405.044
svc_top_eco,setup_slack_ns,0.063389
svc_top_eco,synth_cells,11887
svc_top_eco,timed_endpoints,23232
svc_top_eco,wire_length_um,972713
