name,figure,value
rohc_top,bench_cmp_cycles_per_header,2
rohc_top,bench_cmp_latency_cycles,10
rohc_top,bench_dcp_cycles_per_header,2
rohc_top,bench_dcp_latency_cycles,7
rohc_top,bench_rate_cmp_cycles_per_header,2
rohc_top,bench_rate_dcp_cycles_per_header,4.85
rohc_top,cell_area_um2,22311.2
rohc_top,core_area_um2,62938.4
rohc_top,die_area_um2,65170.9
rohc_top,excepted_endpoints,8
rohc_top,exceptions,5
rohc_top,hold_slack_ns,0.012062
rohc_top,max_delays_ns,11.0851
rohc_top,period_ns,1.08507
rohc_top,power_mw,92.1907
rohc_top,setup_slack_ns,0.023888
rohc_top,synth_cells,125478
rohc_top,timed_endpoints,127827
rohc_top,wire_length_um,1.36274e+06
rohc_top_eco,bench_cmp_cycles_per_header,2
rohc_top_eco,bench_cmp_latency_cycles,10
rohc_top_eco,bench_dcp_cycles_per_header,2
rohc_top_eco,bench_dcp_latency_cycles,7
rohc_top_eco,bench_rate_cmp_cycles_per_header,2
rohc_top_eco,bench_rate_dcp_cycles_per_header,4.85
rohc_top_eco,cell_area_um2,22309.8
rohc_top_eco,core_area_um2,62938.4
rohc_top_eco,die_area_um2,65170.9
rohc_top_eco,eco_touched_share,0.00379423
rohc_top_eco,excepted_endpoints,8
rohc_top_eco,exceptions,5
rohc_top_eco,hold_slack_ns,0.009758
rohc_top_eco,max_delays_ns,11.0501
rohc_top_eco,period_ns,1.05006
rohc_top_eco,power_mw,94.4751
rohc_top_eco,setup_slack_ns,0.014667
rohc_top_eco,synth_cells,125478
rohc_top_eco,timed_endpoints,127827
rohc_top_eco,wire_length_um,1.36279e+06
