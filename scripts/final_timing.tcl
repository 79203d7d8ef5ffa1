source flow/common.tcl

load_stage 6_final
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

# insertion delay of the register sinks, by clock
# Arrivals are the late ones at the slow corner, so the spread between two sinks carries no
# early-late derate and compares with the tree's own skew figure.
set out [open $reports/6_final.clock.rpt w]
foreach clock {clk hclk} {
  set delays {}
  foreach register [all_registers -clock [get_clocks $clock] -cells] {
    if {![string match SDFH* [get_property $register ref_name]]} continue
    set pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $pin] != 1} continue
    lappend delays [get_property $pin arrival_max_rise]
  }
  set count [llength $delays]
  if {$count == 0} {
    puts $out "clock $clock sinks 0"
    continue
  }
  set sorted [lsort -real $delays]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
  puts $out [format "clock %s sinks %d insertion min %.2f mean %.2f max %.2f skew %.2f" \
    $clock $count $first $mean $last [expr {$last - $first}]]
}
close $out

# path-metric loop on its own
set metric_registers [get_cells -quiet -filter "ref_name =~ SDFH*" {u_polar.u_metric.*}]
set loop [open $reports/6_final.metric.rpt w]
puts $loop "path-metric loop registers [llength $metric_registers]"
if {[llength $metric_registers]} {
  set path [lindex [find_timing_paths -from $metric_registers -to $metric_registers -path_delay max] 0]
  if {$path ne ""} {
    puts $loop "path-metric loop worst slack [get_property $path slack]"
  }
}
close $loop
if {[llength $metric_registers]} {
  report_checks -from $metric_registers -to $metric_registers -path_delay max -format full_clock_expanded \
    >> $reports/6_final.metric.rpt
}

# electrical limits with scan_en and test_mode free
# Both modes hold scan_en and test_mode constant, and the timer then gives their trees no slew, so
# the scan enable distribution is judged here, as the flow leaves those ports.
set rules [open $reports/6_final.free.rpt w]
puts $rules "electrical checks, slow corner, scan_en and test_mode free"
close $rules
report_check_types -max_slew -max_capacitance -violators >> $reports/6_final.free.rpt

# clock arrival at each SRAM's clock pin, against the mean of the clk registers
# The clock-tree step feeds each SRAM from higher in the tree than its neighbours' leaf
# (4_cts.sram_clock.rpt), so its latency is the integrator's to know. Late arrival at this
# session's corner (slow), as 6_final.clock.rpt gives the registers'.
set clk_delays {}
foreach register [all_registers -clock [get_clocks clk] -cells] {
  if {![string match SDFH* [get_property $register ref_name]]} continue
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $pin] == 1} {
    lappend clk_delays [get_property $pin arrival_max_rise]
  }
}
set clk_mean [expr {[tcl::mathop::+ {*}$clk_delays] / [llength $clk_delays]}]
set out [open $reports/6_final.sram_clock.rpt w]
puts $out [format "clk register mean %.2f ps over %d registers" $clk_mean [llength $clk_delays]]
puts $out "macro clock_pin arrival_ps against_mean_ps"
foreach inst [macros] {
  set name [$inst getName]
  set pin [get_pins -quiet "$name/clk"]
  if {[llength $pin] != 1} {
    error "sram clock: no clk pin on $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  puts $out [format "%s %s %.2f %+.2f" $name [get_full_name $pin] $arrival [expr {$arrival - $clk_mean}]]
}
close $out
