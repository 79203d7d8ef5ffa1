source flow/common.tcl

# worst slack at each port, for one mode, corner and constraint file
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
read_views [list [dict get {ss slow ff fast} $corner]]
read_db $results/6_final.odb

# The sign-off constraints ask the helper for their reference pins once the tree is built, which
# needs the parasitics. The timer then keeps the loads that it had when they asked, and in either
# case a load set after the parasitics is timed wrongly, so they are read again after the constraints.
if {$::env(CHECK_HELPER)} {
  read_spef $spef
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(CHECK_SDC)
}
read_spef $spef

# worst slack of the paths, and 1 where that path starts or ends at an SRAM
proc worst {side args} {
  set worst ""
  set macro 0
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set macro 0
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
          set macro 1
        }
      }
    }
  }
  return [list $worst $macro]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set out [open $::env(CHECK_OUT) w]
proc slacks {args} {
  lassign [worst max {*}$args] setup setup_macro
  lassign [worst min {*}$args] hold hold_macro
  set fields {}
  foreach slack [list $setup $hold] {
    lappend fields [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
  }
  return [join [concat $fields $setup_macro $hold_macro] \t]
}

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  puts $out "$name\tinput\t[slacks -from $port]"
}
foreach port [all_outputs] {
  puts $out "[get_full_name $port]\toutput\t[slacks -to $port]"
}
close $out
