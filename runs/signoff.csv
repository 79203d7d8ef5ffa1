name,figure,value
geranium_pucch,bench_ingress_cycles_per_100_re,500
geranium_pucch,bench_report_latency_cycles,3432
geranium_pucch,cell_area_um2,25953
geranium_pucch,core_area_um2,65610
geranium_pucch,die_area_um2,67903.1
geranium_pucch,excepted_endpoints,6986
geranium_pucch,exceptions,16
geranium_pucch,hold_slack_ns,0.010528
geranium_pucch,max_delays_ns,1.25
geranium_pucch,period_ns,1.25
geranium_pucch,power_mw,59.9843
geranium_pucch,setup_slack_ns,0.043862
geranium_pucch,synth_cells,143054
geranium_pucch,timed_endpoints,118476
geranium_pucch,wire_length_um,1.43477e+06
