source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_2_route_detail {slow fast}
layout_settings
set_propagated_clock [all_clocks]

# fill every row gap, taps stay
# Fill comes in all three threshold flavours, because a gap takes the implant of its neighbours.
set fill {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill
supply_connect
check_placement -verbose

save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
