source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_1_route_global {slow fast}
layout_settings
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_2_route_detail.drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route_detail.antenna.rpt

save_stage 5_2_route_detail
