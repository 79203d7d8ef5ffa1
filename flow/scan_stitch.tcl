source flow/common.tcl

load_stage 3_1_place_global
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops and scan ports for the chain order
set table [open $results/3_2_scan_stitch.flops w]
set flops 0
foreach inst [std_cells] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  puts $table "flop [$inst getName] $domain [join [center $inst]]"
  incr flops
}
foreach port [$block getBTerms] {
  if {[string match scan_* [$port getName]]} {
    set box [$port getBBox]
    puts $table "port [$port getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}
close $table

exec $::env(PYTHON) flow/scan_chains.py $results/3_2_scan_stitch.flops --out $results/3_2_scan_stitch.chains

set chains {}
set order [open $results/3_2_scan_stitch.chains]
while {[gets $order line] >= 0} {
  lassign $line chain name
  dict lappend chains $chain $name
}
close $order
if {[dict size $chains] != 16} {
  error "scan stitch: [dict size $chains] chains, not 16"
}

# stitching
# Scan data in and out pass an AND gate with scan_en, so that in functional mode the scan ports
# are constant and the chains add no path to or from a port.
set shift_enable [$block findNet scan_en]
set gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
proc add_gate {name in out near} {
  global block gate shift_enable
  set inst [odb::dbInst_create $block $gate $name]
  [$inst findITerm A] connect $in
  [$inst findITerm B] connect $shift_enable
  [$inst findITerm Y] connect $out
  $inst setLocation {*}[lmap value [center $near] { ord::microns_to_dbu $value }]
  $inst setPlacementStatus PLACED
}

set lengths {}
set unread 0
dict for {chain names} $chains {
  set first [$block findInst [lindex $names 0]]
  set into [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_gate "scan_in_gate$chain" [$block findNet "scan_in\[$chain\]"] $into $first
  set previous $into
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_q[incr unread]"]
      [$inst findITerm QN] connect $previous
    }
  }
  add_gate "scan_out_gate$chain" $previous [$block findNet "scan_out\[$chain\]"] $inst
  lappend lengths "$chain [llength $names]"
}

set summary [open $reports/3_2_scan_stitch.rpt w]
puts $summary "chain flops"
puts $summary [join $lengths "\n"]
close $summary
puts "scan stitch: $flops flops in [dict size $chains] chains"

save_stage 3_2_scan_stitch
