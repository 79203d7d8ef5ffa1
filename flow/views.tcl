source flow/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
read_views [list [dict get {ss slow ff fast} $corner]]
read_db $results/6_final.odb
read_sdc $::env(VIEW_SDC)
read_spef $handoff/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $::env(VIEW_OUT)
