source flow/common.tcl

read_views
read_def $results/7_2_eco_route.def
check_placement -verbose

# the spares left free stay dont_touch for the next change, as in the base
set block [ord::get_db_block]
set free 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sparegate*_tielo $name]} {
    $inst setDoNotTouch 1
    continue
  }
  if {![regexp {^(spare_m\d+)_(\w+)$} $name -> module kind] || [string match dff_* $kind]} continue
  set tie [$block findNet ${module}_tie]
  set tied 1
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "SIGNAL" && [$pin getNet] ne $tie} {
      set tied 0
    }
  }
  if {$tied} {
    $inst setDoNotTouch 1
    incr free
  }
}
foreach net [$block getNets] {
  if {[string match spare_m*_tie [$net getName]] || [string match sparegate*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco final: $free spare cells kept dont_touch"

save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
