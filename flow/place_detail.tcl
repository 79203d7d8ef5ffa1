source flow/common.tcl

load_stage 3_3_place_incremental
layout_settings
estimate_parasitics -placement

source flow/scan_enable.tcl

# port buffers and electrical repair
buffer_ports
repair_design -slew_margin 10 -cap_margin 10

# legal placement
# The partial keep-outs in front of the macro pins only steer the global placement. They hold
# taps and end caps, which the legalizer would report, so they are removed first.
set block [ord::get_db_block]
foreach keep_out [$block getBlockages] {
  odb::dbBlockage_destroy $keep_out
}
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# setup at the slow corner, scan flops, clock gates, derates and uncertainty included
report_stage 3_4_place_detail
set metric_registers [get_cells -quiet -filter "ref_name =~ SDFH*" {u_polar.u_metric.*}]
set loop [open $reports/3_4_place_detail.metric.rpt w]
if {[llength $metric_registers]} {
  set path [lindex [find_timing_paths -from $metric_registers -to $metric_registers -path_delay max] 0]
  puts $loop "path-metric loop registers [llength $metric_registers]"
  puts $loop "path-metric loop worst slack [get_property $path slack]"
} else {
  puts $loop "path-metric loop registers 0"
}
close $loop
report_checks -from $metric_registers -to $metric_registers -path_delay max -format full_clock_expanded >> $reports/3_4_place_detail.metric.rpt

save_stage 3_4_place_detail
write_def $results/3_4_place_detail.def
write_verilog $results/3_4_place_detail.v
