source flow/common.tcl

load_stage 2_4_power
layout_settings

global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage 3_1_place_global
save_stage 3_1_place_global
