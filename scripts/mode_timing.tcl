source flow/common.tcl

# one mode and one corner a session, with the sign-off constraints of that mode
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/6_final.odb

# The constraints ask for clock arrivals, so the parasitics come first, and again after the loads
# that the constraints set.
read_spef $results/6_final.spef
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set out [open $reports/6_final.$mode.$corner.slack w]
puts $out "setup [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "hold [sta::format_time [sta::worst_slack_cmd min] 3]"
close $out
report_checks -path_delay max -format full_clock_expanded > $reports/6_final.$mode.$corner.setup.rpt
report_checks -path_delay min -format full_clock_expanded > $reports/6_final.$mode.$corner.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.$mode.$corner.electrical.rpt

# paths from the AHB reset pin, into the address-phase registers and into the synchronizers
report_checks -path_delay min_max -from [get_ports hresetn] -group_path_count 8 -endpoint_path_count 1 \
  -format end > $reports/6_final.$mode.$corner.hresetn.rpt
report_checks -path_delay min -from [get_ports hresetn] -to [get_pins u_regs.ready*/D] -format full_clock_expanded \
  >> $reports/6_final.$mode.$corner.hresetn.rpt
