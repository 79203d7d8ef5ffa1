source flow/common.tcl

load_stage 2_4_power
layout_settings

# The placer only weights nets by timing and changes no cell. Its own repair, under ideal clocks and
# early wires, added 1,400 to 1,600 um2 of buffers (run r12 and trial r13a), of which the
# repair after the clock tree took out 2,500 again; without it the design reached the same area
# after the tree with 7 ps more setup slack and 4,600 fewer repair cells at the end (trial r13b).
global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_stage 3_1_place_global
save_stage 3_1_place_global
