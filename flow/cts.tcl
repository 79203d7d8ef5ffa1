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
# estimate, and the tree is built of LVT buffers up to x12.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$::env(CTS_TOOL_ARGS)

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
  puts "cts: [$inst getName] on clkbuf_sram_$index, fed by [$feed getName] beside leaf [$leaf getName]"
  incr index
}
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.rpt

# timing repair at the slow and fast corners
# SRAM inputs need hold margin at every corner, and shift paths are repaired with them because
# the flow leaves scan_en free.
repair_timing -setup -setup_margin 10 -max_passes 200
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts
save_stage 4_cts
