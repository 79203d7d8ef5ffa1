source flow/common.tcl

set ::clock_tree_built 1
load_stage 7_2_eco_route {slow fast}
layout_settings
set_propagated_clock [all_clocks]
check_placement -verbose

save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
