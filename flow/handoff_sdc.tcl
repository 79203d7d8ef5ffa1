source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
read_views [list [dict get {ss slow ff fast} $corner]]
read_db $results/6_final.odb
read_spef $handoff/${top}_$corner.spef

# port delays against the register clock pin that sign-off takes at this corner
set ::clock_tree_built 1
source $::env(SDC_[string toupper $mode])
set sdc $handoff/${top}_${mode}_$corner.sdc
write_sdc $sdc.tmp

# units first, the tool's banner out
# The driving cell is named without its library, whose name differs between corners and kits.
set source [open $sdc.tmp]
set target [open $sdc w]
puts $target "# $top, $mode mode, [string toupper $corner] corner, times in ps and loads in fF"
puts $target "set_units -time ps -capacitance fF"
while {[gets $source line] >= 0} {
  if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} continue
  regsub {^(set_driving_cell .*)-library \S+ } $line {\1} line
  puts $target $line
}
close $source
close $target
file delete $sdc.tmp
