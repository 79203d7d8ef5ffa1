source flow/common.tcl

set ::clock_tree_built 1
load_stage 4_cts {slow fast}
layout_settings
set_propagated_clock [all_clocks]

global_route -congestion_report_file $reports/5_1_route_global.congestion.rpt
estimate_parasitics -global_routing

# slew and capacitance once more, on the global routes' parasitics
# Placement judged these nets on estimated wires. In run r13 nine pins, all on x1 drivers of the
# pointer memories' write data 36 um away, came out of routing 1 to 36 ps over the slow corner's
# 320 ps limit, and both sign-off modes failed on them. The same margins as at placement apply.
repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing

report_stage 5_1_route_global
save_stage 5_1_route_global
