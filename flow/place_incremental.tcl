source flow/common.tcl

load_stage 3_2_scan_stitch
layout_settings
source flow/spares.tcl

# the stitched chains and their gates join the placement around the fixed spares
# no repair in the placer, as in the first global placement
global_placement -incremental -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1 -keep_resize_below_overflow 0

estimate_parasitics -placement
report_stage 3_3_place_incremental
save_stage 3_3_place_incremental
