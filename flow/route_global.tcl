source flow/common.tcl

set ::clock_tree_built 1
load_stage 4_cts {slow fast}
layout_settings
set_propagated_clock [all_clocks]

global_route -congestion_report_file $reports/5_1_route_global.congestion.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_stage 5_1_route_global
save_stage 5_1_route_global
