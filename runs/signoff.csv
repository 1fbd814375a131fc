name,figure,value
rohc_top,bench_cmp_cycles_per_header,2
rohc_top,bench_cmp_latency_cycles,10
rohc_top,bench_dcp_cycles_per_header,2
rohc_top,bench_dcp_latency_cycles,7
rohc_top,bench_rate_cmp_cycles_per_header,2
rohc_top,bench_rate_dcp_cycles_per_header,3.806
rohc_top,cell_area_um2,22003.2
rohc_top,core_area_um2,62938.4
rohc_top,die_area_um2,65170.9
rohc_top,excepted_endpoints,8
rohc_top,exceptions,5
rohc_top,hold_slack_ns,0.01136
rohc_top,max_delays_ns,11.0851
rohc_top,period_ns,1.08507
rohc_top,power_mw,91.2777
rohc_top,setup_slack_ns,0.025039
rohc_top,synth_cells,134436
rohc_top,timed_endpoints,127577
rohc_top,wire_length_um,1.36128e+06
rohc_top_eco,bench_cmp_cycles_per_header,2
rohc_top_eco,bench_cmp_latency_cycles,10
rohc_top_eco,bench_dcp_cycles_per_header,2
rohc_top_eco,bench_dcp_latency_cycles,7
rohc_top_eco,bench_rate_cmp_cycles_per_header,2
rohc_top_eco,bench_rate_dcp_cycles_per_header,3.806
rohc_top_eco,cell_area_um2,22000.4
rohc_top_eco,core_area_um2,62938.4
rohc_top_eco,die_area_um2,65170.9
rohc_top_eco,eco_touched_share,0.00369711
rohc_top_eco,excepted_endpoints,8
rohc_top_eco,exceptions,5
rohc_top_eco,hold_slack_ns,0.009769
rohc_top_eco,max_delays_ns,11.0501
rohc_top_eco,period_ns,1.05006
rohc_top_eco,power_mw,93.5242
rohc_top_eco,setup_slack_ns,0.026294
rohc_top_eco,synth_cells,134436
rohc_top_eco,timed_endpoints,127577
rohc_top_eco,wire_length_um,1.36129e+06
