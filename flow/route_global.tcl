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

# the nets again, all of them, after the repairs
# The incremental route after the repairs reported no net rerouted and an overflow of 191 tracks,
# and the detailed router then left 41 violations (30 shorts on M6) at the east pin edge of
# u_pllr0 and u_pllr1, which sign-off's LVS found (first try of run r14). A full route of the
# repaired netlist with congestion passes ends with no overflow, and detailed routing with none
# left.
global_route -congestion_report_file $reports/5_1_route_global.congestion_final.rpt
estimate_parasitics -global_routing

report_stage 5_1_route_global
save_stage 5_1_route_global
