source flow/common.tcl

set ::clock_tree_built 1
load_stage 5_1_route_global {slow fast}
layout_settings
set_propagated_clock [all_clocks]

# grid V1 cuts beside the cells' own V1
# Flops, clock gates, full adders and a few other cells draw V1 and M2 inside them, and SDFHx1 has
# cuts 36 nm from its lower edge that its abstract does not show. Where such a cell stands next to a
# rail under an M5 strap, that cut comes within 27 nm of the grid's V1 cuts, against the 30 nm of
# the rule deck (V1.S.3; 50 markers in a sample of the die after the keep-outs of the power stage,
# run r5). The placer sees neither, so the grid gives way: a grid cut closer than 30 nm to a cell's
# V1 is taken out of its array, whose other cuts stay as single cuts, and a rail that loses a whole
# array is fed by the stacks of the neighbouring straps, 5.4 um away on either side. V2 to V4 of the
# stacks stay. No rail piece may lose its last cut. The cells' cuts come from their layouts.
exec $::env(PYTHON) flow/cell_v1.py --gds-dir $platform/gds --out $results/5_2_route_detail.cell_v1.tcl
source $results/5_2_route_detail.cell_v1.tcl

proc cell_v1_boxes {} {
  set cell_cuts {}
  foreach inst [std_cells] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![info exists ::cell_v1($name)]} continue
    set bbox [$inst getBBox]
    set bx [$bbox xMin]
    set by [$bbox yMin]
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "route: [$inst getName] stands in orientation $orient"
    }
    foreach box $::cell_v1($name) {
      lassign $box x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {$w - $x1}] [expr {$w - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$h - $y1}] [expr {$h - $y0}]] y0 y1
      }
      lappend cell_cuts [list [expr {$bx + $x0}] [expr {$by + $y0}] [expr {$bx + $x1}] [expr {$by + $y1}]]
    }
  }
  return $cell_cuts
}

proc clear_grid_v1_near_cells {spacing} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set bin 2000
  # a cell's box goes into every bin within reach of a cut that could be too close to it
  set reach [expr {$spacing + 100}]
  foreach box [cell_v1_boxes] {
    lassign $box x0 y0 x1 y1
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
      for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
        lappend cells_in($i,$j) $box
      }
    }
  }
  # M1 rail pieces by their centre line, so that no piece loses its last cut
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
        lappend rails_at([expr {([$box yMin] + [$box yMax]) / 2}]) [list [$box xMin] [$box xMax] $box]
      }
    }
  }
  set arrays 0
  set changes {}
  foreach name {VDD VSS} {
    foreach wire [[$block findNet $name] getSWires] {
      foreach via [$wire getWires] {
        if {![$via isVia]} continue
        set clear {}
        set cuts 0
        foreach cut [$via getViaBoxes] {
          if {[$cut getTechLayer] eq "NULL" || [[$cut getTechLayer] getName] ne "V1"} continue
          incr cuts
          set near 0
          set key "[expr {[$cut xMin] / $bin}],[expr {[$cut yMin] / $bin}]"
          if {[info exists cells_in($key)]} {
            foreach box $cells_in($key) {
              lassign $box x0 y0 x1 y1
              set dx [expr {max($x0 - [$cut xMax], [$cut xMin] - $x1, 0)}]
              set dy [expr {max($y0 - [$cut yMax], [$cut yMin] - $y1, 0)}]
              if {hypot($dx, $dy) < $spacing} {
                set near 1
              }
            }
          }
          if {!$near} {
            lappend clear [list [expr {([$cut xMin] + [$cut xMax]) / 2}] [expr {([$cut yMin] + [$cut yMax]) / 2}]]
          }
        }
        if {!$cuts} continue
        incr arrays
        set rail ""
        set y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {[info exists rails_at($y)]} {
          foreach piece $rails_at($y) {
            lassign $piece x0 x1 box
            if {[$via xMin] >= $x0 && [$via xMax] <= $x1} {
              set rail $box
            }
          }
        }
        if {$rail eq ""} {
          error "route: grid V1 array at [$via xMin] $y stands on no M1 rail"
        }
        incr kept($rail) [llength $clear]
        if {[llength $clear] < $cuts} {
          lappend changes [list $wire $via $clear]
        }
      }
    }
  }
  foreach rail [array names kept] {
    if {$kept($rail) < 1} {
      error "route: the M1 rail at [$rail xMin] [$rail yMin] would lose every V1 cut"
    }
  }
  # arrays with a cut too close are replaced by single cuts where they are clear
  set single [odb::dbVia_create $block grid_v1_cut]
  foreach {layer x0 y0 x1 y1} {M1 -9 -9 9 9 V1 -9 -9 9 9 M2 -11 -9 11 9} {
    odb::dbBox_create $single [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  set removed 0
  set singles 0
  foreach change $changes {
    lassign $change wire via clear
    set shape [$via getWireShapeType]
    odb::dbSBox_destroy $via
    incr removed
    foreach point $clear {
      odb::dbSBox_create $wire $single {*}$point $shape
      incr singles
    }
  }
  puts "route: $removed of $arrays grid V1 arrays had a cut within [ord::dbu_to_microns $spacing] um of a cell's V1;\
    $singles clear cuts of them kept as single cuts"
}

clear_grid_v1_near_cells [ord::microns_to_dbu 0.030]

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/5_2_route_detail.drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route_detail.antenna.rpt

# no violation may leave the router
# Run r14's route ended with 41 violations (30 shorts), and the flow went on to sign-off, whose LVS
# found the shorts. The router's report holds one 'violation type' line per violation left; a
# missing report stops the flow as well.
if {![file exists $reports/5_2_route_detail.drc.rpt]} {
  error "route: the router wrote no violation report"
}
set report [open $reports/5_2_route_detail.drc.rpt]
set left [regexp -all -line {^violation type:} [read $report]]
close $report
if {$left > 0} {
  error "route: $left violations left after detailed routing (reports/5_2_route_detail.drc.rpt)"
}

save_stage 5_2_route_detail
