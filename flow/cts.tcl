source flow/common.tcl

load_stage 3_4_place_detail {slow fast}
layout_settings
set block [ord::get_db_block]

# srams leave the tree builder
# The builder would give the SRAMs a macro tree of their own, clocked well before the flops that
# talk to them. Their clock pins are taken off here and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  lappend sram_clocks $inst [$pin getNet]
  $pin disconnect
}

# clock tree
# Clock wires are priced on M5, which has well under half the resistance per um of the default
# estimate, and the tree is built of LVT buffers up to x12. A leaf takes up to 40 registers within
# 50 um: against 24 within 40 um that took the tree from 2,150 to 1,367 buffers and its workload
# power from 7.72 to 6.52 mW (run r17), which keeps the block under its power target.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 40 -sink_clustering_max_diameter 50 {*}$::env(CTS_TOOL_ARGS)

# srams back behind the leaf of the nearest register of their own clock
# A leaf is taken only behind the same clock gate as the SRAM's own clock, or behind none when the
# SRAM has none, so that the SRAM keeps the enable of its unit.
proc clock_source {net} {
  global source_of
  if {[info exists source_of($net)]} {
    return $source_of($net)
  }
  set source ""
  foreach port [$net getBTerms] {
    set source [$port getName]
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set source [$inst getName]
    } else {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set source [clock_source [$input getNet]]
      }
    }
  }
  set source_of($net) $source
  return $source
}

proc nearest_leaf {inst root source} {
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box getDX] / 2}]
  set y [expr {[$box yMin] + [$box getDY] / 2}]
  set best ""
  set best_distance 0
  foreach flop [std_cells] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_root $net] ne $root || [clock_source $net] ne $source} continue
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the leaf's
# buffer. Hung on the leaf itself, the SRAM's 25 fF clock pin behind a BUFx4 gave that leaf's flops
# 70 ps of slew at the typical corner (run r4, clocks check), over the 60 ps limit.
set sram_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
set sram_buffers {}
foreach {inst net} $sram_clocks {
  set leaf [nearest_leaf $inst [clock_root $net] [clock_source $net]]
  if {$leaf eq ""} {
    error "cts: no register tree near [$inst getName]"
  }
  set feed ""
  foreach pin [$leaf getITerms] {
    if {[$pin isOutputSignal]} {
      set input [[$pin getInst] findITerm A]
      if {$input ne "NULL"} {
        set feed [$input getNet]
      }
    }
  }
  if {$feed eq "" || $feed eq "NULL"} {
    error "cts: the leaf [$leaf getName] near [$inst getName] has no buffer"
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "cts: no clock pin shape on [$inst getName]"
  }
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 3.0]
  if {$pin_x < [$box xMin] + [$box getDX] / 2} {
    set x [expr {[$box xMin] - $gap - [$sram_buffer getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set buffered [odb::dbNet_create $block clknet_sram_$index]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffered
  $clock_pin connect $buffered
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $inst $buffer
  puts "cts: [$inst getName] on clkbuf_sram_$index, fed by [$feed getName] beside leaf [$leaf getName]"
  incr index
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by clock leaf
source flow/scan_reorder.tcl

# earlier clock for the srams
# The macros want 50 ps of hold on every input at every corner, which the registers that feed them
# miss by about their clock-to-output. Each sram buffer is moved up the tree, one buffer level at a
# time, while its input hold misses the flow's margin, its input setup stays above 20 ps (the
# setup repair's 10 ps and as much again for the routes) and the hold of the registers that its
# outputs reach stays above 30 ps. That hold binds at the slow corner, where the tree is slower and
# the macro's clock-to-output is not.
proc sram_pins {inst direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq $direction && [get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst {pins property} {
  set value 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $value} {
      set value $slack
    }
  }
  return $value
}

set sram_plan [open $reports/4_cts.sram_clock.rpt w]
puts $sram_plan "macro buffer levels_up feed input_setup input_hold input_hold_before output_setup output_hold"
set sram_setup_floor 20
set sram_output_hold_floor 30
foreach {inst buffer} $sram_buffers {
  set inputs [sram_pins $inst input]
  set outputs [sram_pins $inst output]
  set hold_before [worst $inputs slack_min]
  set levels 0
  while {1} {
    set feed [[$buffer findITerm A] getNet]
    set driver ""
    foreach pin [$feed getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[worst $inputs slack_min] >= $hold_margin} break
    set setup_before [worst $inputs slack_max]
    set parent [[$driver findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent
    estimate_parasitics -placement
    set setup_after [worst $inputs slack_max]
    set output_hold [worst $outputs slack_min]
    if {($setup_after < $sram_setup_floor && $setup_after < $setup_before) || $output_hold < $sram_output_hold_floor} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      break
    }
    incr levels
  }
  puts $sram_plan [format "%s %s %d %s %.1f %.1f %.1f %.1f %.1f" [$inst getName] [$buffer getName] $levels \
    [[[$buffer findITerm A] getNet] getName] [worst $inputs slack_max] [worst $inputs slack_min] $hold_before \
    [worst $outputs slack_max] [worst $outputs slack_min]]
}
close $sram_plan
report_clock_skew > $reports/4_cts.skew.rpt

# timing repair at the slow and fast corners
# SRAM inputs need hold margin at every corner, and shift paths are repaired with them because
# the flow leaves scan_en free.
repair_timing -setup -setup_margin 10 -max_passes 200
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
