# spare modules, placed after global placement and the scan stitch
# Sized and spread as the physical plan derives them (Geranium-PUCCH physical and clocking plan,
# spare cells). Each module holds every kind once or more, so reach is judged per module.

set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx1_ASAP7_75t_R 2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2 XOR2x2_ASAP7_75t_R 1
  buf BUFx2_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch 25.0
set spare_search 12.0
set spare_gap 0.216
set control_pattern {^(u_regs|u_desc_fifo|u_cmap_link|u_ingress|u_report|u_polar\.u_seq|u_polar\.u_trace|u_rm\.state|u_ahb_reset|u_core_reset)}
set control_flops_min 12

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# module width, cells abutted with a small gap
set module_width 0
foreach {kind master count} $spare_kinds {
  set width [[$db findMaster $master] getWidth]
  set module_width [expr {$module_width + $count * ($width + round($spare_gap * $dbu))}]
}
set module_width [expr {$module_width + [[$db findMaster $spare_tie] getWidth]}]

# free spans of each row, without taps, macros and their blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
array set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y 270} {
    lappend taken($y) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y + 270 > [$box yMin] && $y < [$box yMax]} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc fits {y x width} {
  global taken
  if {![info exists taken($y)]} { return 1 }
  foreach span $taken($y) {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
  }
  return 1
}

# nearest legal start to a point, in rows within the search distance
proc spare_site {px py} {
  global rows module_width spare_search dbu
  set best {}
  set best_distance 1e30
  set reach [expr {round($spare_search * $dbu)}]
  foreach row $rows {
    lassign $row y xlo xhi orient site
    if {abs($y - $py) > $reach} continue
    set x0 [expr {$xlo + round(double($px - $module_width / 2 - $xlo) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      foreach x [list [expr {$x0 + $step * $site}] [expr {$x0 - $step * $site}]] {
        if {$x < $xlo || $x + $module_width > $xhi} continue
        if {![fits $y $x $module_width]} continue
        set dx [expr {$x + $module_width / 2 - $px}]
        set dy [expr {$y - $py}]
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y $orient]
        }
        break
      }
      if {[llength $best] && $step * $site > $best_distance} break
    }
  }
  return $best
}

# control registers and every register's clock, binned by pitch
set pitch [expr {round($spare_pitch * $dbu)}]
array set control_bin {}
array set clock_bin {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  lassign [$inst getLocation] x y
  set bin "[expr {$x / ($pitch / 2)}],[expr {$y / ($pitch / 2)}]"
  if {[regexp $control_pattern [$inst getName]]} {
    incr control_bin($bin)
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend clock_bin($bin) [clock_root [$clock_pin getNet]]
  }
}

proc clock_near {x y} {
  global clock_bin pitch block
  set votes(clk) 0
  set votes(hclk) 0
  set bx [expr {$x / ($pitch / 2)}]
  set by [expr {$y / ($pitch / 2)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set bin "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![info exists clock_bin($bin)]} continue
      foreach root $clock_bin($bin) {
        if {[info exists votes($root)]} { incr votes($root) }
      }
    }
  }
  return [expr {$votes(hclk) > $votes(clk) ? "hclk" : "clk"}]
}

proc control_near {x y} {
  global control_bin pitch
  set bx [expr {$x / ($pitch / 2)}]
  set by [expr {$y / ($pitch / 2)}]
  set count 0
  foreach dx {-1 0} {
    foreach dy {-1 0} {
      set bin "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {[info exists control_bin($bin)]} { incr count $control_bin($bin) }
    }
  }
  return $count
}

# grid points: a regular pitch everywhere, and the points between where control registers gather
set core_xlo [$core xMin]
set core_ylo [$core yMin]
set core_xhi [$core xMax]
set core_yhi [$core yMax]
set points {}
for {set py [expr {$core_ylo + $pitch / 2}]} {$py < $core_yhi} {incr py $pitch} {
  for {set px [expr {$core_xlo + $pitch / 2}]} {$px < $core_xhi} {incr px $pitch} {
    lappend points [list $px $py base]
  }
}
for {set py [expr {$core_ylo + $pitch}]} {$py < $core_yhi} {incr py $pitch} {
  for {set px [expr {$core_xlo + $pitch}]} {$px < $core_xhi} {incr px $pitch} {
    if {[control_near $px $py] >= $control_flops_min} {
      lappend points [list $px $py control]
    }
  }
}

# modules
set tie_master [$db findMaster $spare_tie]
set report [open $::env(REPORTS)/3_3_spares.rpt w]
puts $report "module x y orient clock grid"
set number 0
set skipped 0
foreach point $points {
  lassign $point px py grid
  set site [spare_site $px $py]
  if {![llength $site]} {
    incr skipped
    continue
  }
  lassign $site x y orient
  set module [format "spare_m%03d" $number]
  incr number
  set clock [clock_near $x $y]
  set tie_net [odb::dbNet_create $block ${module}_tie]
  set cursor $x
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${module}_${kind}_$k]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth] + round($spare_gap * $dbu)}]
      # The flop's clock is tied low with its inputs, so that it draws no clock power and the
      # tree builder never sees it. A change that takes it joins it to a leaf net of $clock.
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
          $pin connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
  }
  set tie [odb::dbInst_create $block $tie_master ${module}_tielo]
  $tie setOrient $orient
  $tie setLocation $cursor $y
  $tie setPlacementStatus FIRM
  [$tie findITerm L] connect $tie_net
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  lappend taken($y) [list $x [expr {$x + $module_width}]]
  puts $report [format "%s %.3f %.3f %s %s %s" $module [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $orient $clock $grid]
}
close $report
puts "spares: $number modules, [llength $points] grid points, $skipped without a site, module [expr {double($module_width) / $dbu}] um wide"
