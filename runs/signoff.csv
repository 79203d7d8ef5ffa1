name,figure,value
geranium_pucch,bench_ingress_cycles_per_100_re,500
geranium_pucch,bench_report_latency_cycles,3432
geranium_pucch,cell_area_um2,24999.9
geranium_pucch,core_area_um2,65610
geranium_pucch,die_area_um2,68439.2
geranium_pucch,excepted_endpoints,6985
geranium_pucch,exceptions,18
geranium_pucch,hold_slack_ns,0.007267
geranium_pucch,max_delays_ns,1.25
geranium_pucch,period_ns,1.25
geranium_pucch,power_mw,59.3558
geranium_pucch,setup_slack_ns,0.052949
geranium_pucch,synth_cells,142277
geranium_pucch,timed_endpoints,118444
geranium_pucch,wire_length_um,1.43875e+06
geranium_pucch-eco1,bench_ingress_cycles_per_100_re,500
geranium_pucch-eco1,bench_report_latency_cycles,3432
geranium_pucch-eco1,cell_area_um2,25976
geranium_pucch-eco1,core_area_um2,65610
geranium_pucch-eco1,die_area_um2,68439.2
geranium_pucch-eco1,excepted_endpoints,6988
geranium_pucch-eco1,exceptions,18
geranium_pucch-eco1,hold_slack_ns,0.009682
geranium_pucch-eco1,max_delays_ns,1.25
geranium_pucch-eco1,period_ns,1.25
geranium_pucch-eco1,power_mw,60.0714
geranium_pucch-eco1,setup_slack_ns,0.042428
geranium_pucch-eco1,synth_cells,142335
geranium_pucch-eco1,timed_endpoints,118449
geranium_pucch-eco1,wire_length_um,1.45128e+06
