name,figure,value
summer_llr,bench_ingress_permille,1000
summer_llr,bench_ingress_stall_cycles,0
summer_llr,bench_map_cycles,256
summer_llr,bench_peak_cycles_per_kbeat,1000
summer_llr,cell_area_um2,6821.27
summer_llr,core_area_um2,47123.7
summer_llr,die_area_um2,49018
summer_llr,excepted_endpoints,6256
summer_llr,exceptions,48
summer_llr,hold_slack_ns,0.012627
summer_llr,max_delays_ns,19.2778
summer_llr,period_ns,0.888889
summer_llr,power_mw,63.816
summer_llr,setup_slack_ns,0.077731
summer_llr,synth_cells,35750
summer_llr,timed_endpoints,71982
summer_llr,wire_length_um,346959
summer_llr_1250,bench_ingress_permille,1000
summer_llr_1250,bench_ingress_stall_cycles,0
summer_llr_1250,bench_map_cycles,256
summer_llr_1250,bench_peak_cycles_per_kbeat,1000
summer_llr_1250,cell_area_um2,6171.01
summer_llr_1250,core_area_um2,47123.7
summer_llr_1250,die_area_um2,49018
summer_llr_1250,excepted_endpoints,15713
summer_llr_1250,exceptions,49
summer_llr_1250,hold_slack_ns,0.011555
summer_llr_1250,max_delays_ns,19.1
summer_llr_1250,period_ns,0.8
summer_llr_1250,power_mw,63.0307
summer_llr_1250,setup_slack_ns,0.083484
summer_llr_1250,synth_cells,32043
summer_llr_1250,timed_endpoints,73342
summer_llr_1250,wire_length_um,317735
summer_llr_eco1,bench_ingress_permille,1000
summer_llr_eco1,bench_ingress_stall_cycles,0
summer_llr_eco1,bench_map_cycles,256
summer_llr_eco1,bench_peak_cycles_per_kbeat,1000
summer_llr_eco1,cell_area_um2,6823.37
summer_llr_eco1,core_area_um2,47123.7
summer_llr_eco1,die_area_um2,49018
summer_llr_eco1,excepted_endpoints,6258
summer_llr_eco1,exceptions,48
summer_llr_eco1,hold_slack_ns,0.01264
summer_llr_eco1,max_delays_ns,19.2778
summer_llr_eco1,period_ns,0.888889
summer_llr_eco1,power_mw,63.8164
summer_llr_eco1,setup_slack_ns,0.059452
summer_llr_eco1,synth_cells,36386
summer_llr_eco1,timed_endpoints,71983
summer_llr_eco1,wire_length_um,347305
summer_llr_r12,bench_ingress_permille,1000
summer_llr_r12,bench_ingress_stall_cycles,0
summer_llr_r12,bench_map_cycles,256
summer_llr_r12,bench_peak_cycles_per_kbeat,1000
summer_llr_r12,cell_area_um2,6160.82
summer_llr_r12,core_area_um2,47123.7
summer_llr_r12,die_area_um2,49018
summer_llr_r12,excepted_endpoints,15713
summer_llr_r12,exceptions,49
summer_llr_r12,hold_slack_ns,0.012276
summer_llr_r12,max_delays_ns,19.2778
summer_llr_r12,period_ns,0.888889
summer_llr_r12,power_mw,57.8312
summer_llr_r12,setup_slack_ns,0.102861
summer_llr_r12,synth_cells,31594
summer_llr_r12,timed_endpoints,73342
summer_llr_r12,wire_length_um,320264
summer_llr_r13,bench_ingress_permille,1000
summer_llr_r13,bench_ingress_stall_cycles,0
summer_llr_r13,bench_map_cycles,256
summer_llr_r13,bench_peak_cycles_per_kbeat,1000
summer_llr_r13,cell_area_um2,6160.82
summer_llr_r13,core_area_um2,47123.7
summer_llr_r13,die_area_um2,49018
summer_llr_r13,excepted_endpoints,15713
summer_llr_r13,exceptions,49
summer_llr_r13,hold_slack_ns,0.012276
summer_llr_r13,max_delays_ns,19.2778
summer_llr_r13,period_ns,0.888889
summer_llr_r13,power_mw,57.8313
summer_llr_r13,setup_slack_ns,0.102874
summer_llr_r13,synth_cells,31571
summer_llr_r13,timed_endpoints,73342
summer_llr_r13,wire_length_um,320293
summer_llr_wide,bench_ingress_permille,1000
summer_llr_wide,bench_ingress_stall_cycles,0
summer_llr_wide,bench_map_cycles,256
summer_llr_wide,bench_peak_cycles_per_kbeat,1000
summer_llr_wide,cell_area_um2,6108.13
summer_llr_wide,core_area_um2,47123.7
summer_llr_wide,die_area_um2,49018
summer_llr_wide,excepted_endpoints,15553
summer_llr_wide,exceptions,49
summer_llr_wide,hold_slack_ns,0.012046
summer_llr_wide,max_delays_ns,19.2778
summer_llr_wide,period_ns,0.888889
summer_llr_wide,power_mw,46.5993
summer_llr_wide,setup_slack_ns,0.088922
summer_llr_wide,synth_cells,31795
summer_llr_wide,timed_endpoints,72646
summer_llr_wide,wire_length_um,286318
