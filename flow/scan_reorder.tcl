set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_chains {path} {
  set chains {}
  set order [open $path]
  while {[gets $order line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain $name
  }
  close $order
  return $chains
}

# present chains with leaf, domain and place of each flop
set chains [read_chains $results/3_2_scan_stitch.chains]
set table [open $results/4_cts.scan_order.flops w]
set leaf_flops {}
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: no flop $name"
    }
    set leaf [[$inst findITerm CLK] getNet]
    puts $table "flop $name $chain [clock_root $leaf] [$leaf getName] [join [center $inst]]"
    dict lappend leaf_flops [$leaf getName] $name
  }
}

# leaf arrivals from the propagated clocks
# The early arrival at one sink stands for the leaf, because hold on the shift links is checked
# with early clocks and a leaf's own spread is a few ps.
set measured 0
dict for {leaf names} $leaf_flops {
  set arrival -
  foreach name $names {
    set pin [get_pins -quiet [get_full_name [get_cells -quiet $name]]/CLK]
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_min_rise]
      incr measured
      break
    }
  }
  puts $table "leaf $leaf $arrival"
}
foreach port [$block getBTerms] {
  if {[string match scan_* [$port getName]]} {
    set box [$port getBBox]
    puts $table "port [$port getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]"
  }
}
close $table
puts "scan reorder: [dict size $leaf_flops] leaves, $measured with a clock arrival"

exec $::env(PYTHON) flow/scan_order.py $results/4_cts.scan_order.flops \
  --out $results/4_cts.chains --report $reports/4_cts.scan_order.rpt
set chains [read_chains $results/4_cts.chains]
if {[dict size $chains] != 16} {
  error "scan reorder: [dict size $chains] chains, not 16"
}

# restitching
# Nets that fed a scan input or an output gate are kept aside, because the placement repair left
# repeaters on some links that now drive nothing.
set unloaded {}
set unread 0
dict for {chain names} $chains {
  set previous [$block findNet "scan_chain${chain}_in"]
  set in_gate [$block findInst "scan_in_gate$chain"]
  set out_gate [$block findInst "scan_out_gate$chain"]
  if {$previous eq "NULL" || $in_gate eq "NULL" || $out_gate eq "NULL"} {
    error "scan reorder: chain $chain has no scan-in net or port gate"
  }
  foreach name $names {
    set inst [$block findInst $name]
    set scan_in [$inst findITerm SI]
    set old [$scan_in getNet]
    if {$old ne $previous} {
      if {$old ne "NULL"} {
        $scan_in disconnect
        lappend unloaded [$old getName]
      }
      $scan_in connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      while {[$block findNet "scan_chain${chain}_q[incr unread]"] ne "NULL"} {}
      set previous [odb::dbNet_create $block "scan_chain${chain}_q$unread"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_input [$out_gate findITerm A]
  set old [$out_input getNet]
  if {$old ne $previous} {
    $out_input disconnect
    lappend unloaded [$old getName]
    $out_input connect $previous
  }

  set first [$block findInst [lindex $names 0]]
  $in_gate setLocation {*}[lmap value [center $first] { ord::microns_to_dbu $value }]
  $in_gate setPlacementStatus PLACED
  $out_gate setLocation {*}[lmap value [center $inst] { ord::microns_to_dbu $value }]
  $out_gate setPlacementStatus PLACED
}

# port gates onto the nearest scan enable leaf
# The gates moved with their chain ends, so each takes scan_en from the leaf buffer nearest to it
# rather than from the leaf of its old place.
set enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_buffer* [$inst getName]]} {
    lappend enable_leaves $inst
  }
}
foreach gate [$block getInsts] {
  if {![string match scan_*_gate* [$gate getName]]} continue
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  foreach leaf $enable_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} continue
  set enable_pin [$gate findITerm B]
  set old [$enable_pin getNet]
  set new [[$nearest findITerm Y] getNet]
  if {$old eq $new} continue
  foreach net [list $old $new] {
    $net setDoNotTouch 0
  }
  $enable_pin disconnect
  $enable_pin connect $new
  foreach net [list $old $new] {
    $net setDoNotTouch 1
  }
}

# scan-only nets and repeaters left without a load
set removed_nets 0
set removed_repeaters 0
set removed_clock_cells 0
while {[llength $unloaded]} {
  set net [$block findNet [lindex $unloaded end]]
  set unloaded [lrange $unloaded 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set drivers {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    } else {
      incr loads
    }
  }
  if {$loads} continue
  set repeater 0
  foreach pin $drivers {
    set inst [$pin getInst]
    # placement repair also drives scan links with clock inverters (CKINVDC)
    set master [[$inst getMaster] getName]
    if {[regexp {^(CK)?(BUF|INV|HB)} $master]} {
      if {[string match CK* $master]} {
        incr removed_clock_cells
      }
      set input [$inst findITerm A]
      if {[$input getNet] ne "NULL"} {
        lappend unloaded [[$input getNet] getName]
      }
      odb::dbInst_destroy $inst
      incr removed_repeaters
      set repeater 1
    }
  }
  if {!$repeater && ![string match scan_chain* [$net getName]]} {
    puts "scan reorder: functional net [$net getName] kept without a load"
    continue
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "scan reorder: removed $removed_repeaters repeaters ($removed_clock_cells of them clock cells) and $removed_nets nets without a load"

# stitch check against the new order
dict for {chain names} $chains {
  set net [$block findNet "scan_chain${chain}_in"]
  foreach name $names {
    set inst [$block findInst $name]
    if {[[$inst findITerm SI] getNet] ne $net} {
      error "scan reorder: $name is not next on chain $chain"
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {[[[$block findInst "scan_out_gate$chain"] findITerm A] getNet] ne $net} {
    error "scan reorder: chain $chain does not end at its output gate"
  }
}

detailed_placement
estimate_parasitics -placement
