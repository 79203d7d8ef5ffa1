source flow/common.tcl

# one corner a session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
read_views [list $corner]
read_db $results/6_final.odb
read_sdc $results/views.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/views/${top}_$corner.spef
read_spef $results/views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner $results/views/${top}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $results/views/$top.lef
}
