source flow/common.tcl

# scan_en timed as data, at one corner a session
# Both sign-off modes hold scan_en constant, so neither times it. Here the shift mode's constraints
# are read with scan_en free. The tester drives scan_en within each domain's shift clock, with
# the budget of the other scan inputs in shift mode (at most 2.0 of 10 ns after the edge, measured
# from the mean clock arrival, at least 0), and each clock is judged at its own registers and scan
# outputs. Setup covers the change from shift to capture and back within one shift period; hold
# covers a change at the edge itself.
set corner $::env(TIMING_CORNER)
set out_file $::env(SCAN_EN_OUT)
set max_delay 2000
set min_delay [expr {[info exists ::env(SCAN_EN_MIN_DELAY)] ? $::env(SCAN_EN_MIN_DELAY) : 0}]
set ::clock_tree_built 1
read_views [list $corner]
read_db $results/6_final.odb

# The constraints ask for clock arrivals, so the parasitics come first, and again after the loads
# that the constraints set.
read_spef $results/6_final.spef
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
unset_case_analysis [get_ports scan_en]

set port [get_ports scan_en]
set launch_args {}
foreach clock {clk hclk} {
  set reference [at_mean_arrival $clock]
  set add [expr {$clock eq "clk" ? {} : {-add_delay}}]
  set_input_delay {*}$reference -max $max_delay {*}$add $port
  set_input_delay {*}$reference -min $min_delay -add_delay $port
}

# every scan flop's shift enable must be among the endpoints
set scan_enables {}
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  lappend scan_enables [get_full_name [get_pins -of_objects $cell -filter "name == SE"]]
}
set reached [dict create]

set out [open $out_file.part w]
puts $out "scan_en timing, corner $corner, input delay max $max_delay min $min_delay ps"
foreach clock {clk hclk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -through $port -to [get_clocks $clock] \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      error "no $check path from scan_en to a $clock endpoint"
    }
    set worst ""
    set worst_pin ""
    foreach path $paths {
      set slack [get_property $path slack]
      set pin [get_full_name [get_property $path endpoint]]
      if {$check eq "hold"} {
        dict set reached $pin 1
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin $pin
      }
    }
    puts $out "$clock $check [format %.3f $worst] endpoints [llength $paths] worst $worst_pin"
    report_checks -path_delay $delay -from [get_clocks $clock] -through $port -to [get_clocks $clock] \
      -format full_clock_expanded >> $out_file.paths
  }
}
set others {}
foreach pin [dict keys $reached] {
  if {![string match */SE $pin]} {
    lappend others $pin
  }
}
puts $out "other endpoints [llength $others]: [lsort -dictionary $others]"
set missing 0
foreach pin $scan_enables {
  if {![dict exists $reached $pin]} {
    incr missing
  }
}
puts $out "scan enables [llength $scan_enables] timed [expr {[llength $scan_enables] - $missing}]"
close $out
file rename -force $out_file.part $out_file
