source flow/common.tcl

load_stage 2_2_scan_swap
source $results/2_1_floorplan.halo.tcl

# taps and end caps
# Rows are cut around the macros here, before the rails are drawn, so that no rail runs under a
# macro. Every cell then lies within half the tap distance of a tap in its own row.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
supply_connect

save_stage 2_3_taps
