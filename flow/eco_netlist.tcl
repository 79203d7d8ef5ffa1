source flow/common.tcl

set ::clock_tree_built 1
read_views {slow fast}
read_db $::env(ECO_START)
read_constraints
layout_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# routes of the nets that the edits touch are updated at the end
global_route -start_incremental
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# the patch written by flow/eco_cones.py
set eco_cells {}
set eco_registers {}
set eco_new_registers {}
set eco_outputs {}
proc eco_cell {master connections} { lappend ::eco_cells [list $master $connections] }
proc eco_register {name pin reference} { lappend ::eco_registers [list $name $pin $reference] }
proc eco_new_register {name master connections} { lappend ::eco_new_registers [list $name $master $connections] }
proc eco_output {name net} { lappend ::eco_outputs [list $name $net] }
source $::env(ECO_CONES)

# instance names in the database keep the netlist's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

# registers are matched on the name that the rtl gave them
proc find_register {base} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [lindex [split $name "\$"] 0] eq [db_name $base]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $base matches [llength $found] flops in the database"
  }
  return [lindex $found 0]
}

set net_count 0
proc new_net {} {
  global block prefix net_count
  incr net_count
  return [odb::dbNet_create $block ${prefix}_net_$net_count]
}

# a cone's net in the database: a register's or macro's output, an input port, or a new net
set new_nets [dict create]
proc resolve {reference} {
  global block new_nets
  lassign $reference kind name pin
  switch $kind {
    port {
      # A port's input buffer stays its only load, so that the port's capacitance and the
      # timing models keep the release's values: the cone reads the buffer's output.
      set net [[$block findBTerm $name] getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    pin {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
      }
      set term [$inst findITerm $pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $term connect $net
      }
    }
    new {
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [new_net]
      }
      set net [dict get $new_nets $name]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net in the database"
  }
  touch $net
  return $net
}

# cells of a register's or port's old cone, back to registers, macros and ports
proc old_cone {net} {
  set cone [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDFH|ICG|DLL|DHL)} $master]} continue
      if {[dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [dict keys $cone]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

# new registers, as scan flops
set added {}
foreach item $eco_new_registers {
  lassign $item name master connections
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    error "eco: new register $name is a $master"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
  lappend added $inst
}

# old endpoints are cut loose
set removed_candidates {}
foreach item $eco_registers {
  lassign $item name pin reference
  set term [[find_register $name] findITerm $pin]
  set old [$term getNet]
  touch $old
  lappend removed_candidates {*}[old_cone $old]
  $term disconnect
}
# An output keeps its port buffer, whose input takes the new cone.
foreach item $eco_outputs {
  lassign $item name net
  set port_net [[$block findBTerm $name] getNet]
  set drivers {}
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers $term
    }
  }
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    set port_net [[$buffer findITerm A] getNet]
    set drivers {}
    foreach term [$port_net getITerms] {
      if {[$term isOutputSignal]} {
        lappend drivers $term
      }
    }
  }
  touch $port_net
  lappend removed_candidates {*}[old_cone $port_net]
  foreach term $drivers {
    $term disconnect
  }
  dict set new_nets $net $port_net
}

# cones of the new netlist
set cell_count 0
foreach item $eco_cells {
  lassign $item master connections
  incr cell_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_cell_$cell_count]
  if {$inst eq "NULL"} {
    error "eco: no master $master"
  }
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
  lappend added $inst
}
foreach item $eco_registers {
  lassign $item name pin reference
  [[find_register $name] findITerm $pin] connect [resolve $reference]
}
foreach item $eco_new_registers {
  lassign $item name master connections
  set inst [find_inst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [resolve $reference]
  }
}

# gates left without a load
set removed {}
set candidates [lsort -unique $removed_candidates]
set swept 1
while {$swept} {
  set swept 0
  set kept {}
  foreach inst $candidates {
    set loads 0
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      set net [$term getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      set nets {}
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
      lappend removed [$inst getName]
      foreach net $nets {
        touch $net
      }
      odb::dbInst_destroy $inst
      foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        }
      }
      set swept 1
    } else {
      lappend kept $inst
    }
  }
  set candidates $kept
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# first places, at the middle of each new cell's connections
set location [dict create]
foreach inst $added {
  dict set location $inst {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $location $neighbour]} {
          set spot [dict get $location $neighbour]
          if {$spot eq {}} continue
        } else {
          set spot [$neighbour getLocation]
        }
        set xs [expr {$xs + [lindex $spot 0]}]
        set ys [expr {$ys + [lindex $spot 1]}]
        incr count
      }
    }
    if {$count} {
      dict set location $inst [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
    }
  }
}
# The new cells stay beside u_regs: each keeps its place if inside the register file's box and is
# drawn onto the box's edge otherwise.
set regs_box {}
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lassign [$inst getLocation] x y
    if {$regs_box eq {}} {
      set regs_box [list $x $y $x $y]
    }
    lassign $regs_box left bottom right top
    set regs_box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] [expr {max($right, $x)}] [expr {max($top, $y)}]]
  }
}
lassign $regs_box left bottom right top
puts "eco: u_regs lies in ([expr {$left / 1000.0}] [expr {$bottom / 1000.0}]) ([expr {$right / 1000.0}] [expr {$top / 1000.0}]) um"
foreach inst $added {
  set spot [dict get $location $inst]
  if {$spot eq {}} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  lassign $spot x y
  $inst setLocation [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
  $inst setPlacementStatus PLACED
}

# fill and decap in the box, widened until it frees three times the new cells' area, make room
set new_area 0
foreach inst $added {
  set master [$inst getMaster]
  set new_area [expr {$new_area + [$master getWidth] * [$master getHeight]}]
}
set margin 0
while {1} {
  set fill_area 0
  set fill {}
  foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $left - $margin || $x > $right + $margin || $y < $bottom - $margin || $y > $top + $margin} continue
    lappend fill $inst
    set master [$inst getMaster]
    set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight]}]
  }
  if {$fill_area >= 3 * $new_area} break
  incr margin 1080
}
set freed {}
foreach inst $fill {
  lappend freed [$inst getName]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $freed] fill cells removed within [expr {$margin / 1000.0}] um of the new cells"

# only new cells move
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name]} {
    $inst setPlacementStatus [dict get $placed_before $name]
  }
}
check_placement -verbose

# clock of the new registers: the leaf net of a register that no clock gate drives
set clock_like [find_register $::env(ECO_CLOCK_FROM)]
set leaf [[$clock_like findITerm CLK] getNet]
foreach term [$leaf getITerms] {
  if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
    error "eco: the clock of $::env(ECO_CLOCK_FROM) is gated"
  }
}
if {[clock_root $leaf] ne "hclk"} {
  error "eco: the clock of $::env(ECO_CLOCK_FROM) does not come from hclk"
}
foreach item $eco_new_registers {
  set inst [find_inst [lindex $item 0]]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts "eco: [$inst getName] clocked by [$leaf getName], as $::env(ECO_CLOCK_FROM)"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# scan: each new register joins the hclk chain between its two nearest neighbours
set chain_in [open $::env(ECO_CHAINS_IN)]
set chain_lines [split [string trimright [read $chain_in] "\n"] "\n"]
close $chain_in
set scan_chain $::env(ECO_SCAN_CHAIN)
foreach item $eco_new_registers {
  set inst [find_inst [lindex $item 0]]
  set best ""
  for {set index 0} {$index < [llength $chain_lines] - 1} {incr index} {
    # split, not lassign, keeps the escaped brackets of the names
    lassign [split [lindex $chain_lines $index] " "] chain first
    lassign [split [lindex $chain_lines [expr {$index + 1}]] " "] next_chain second
    if {$chain != $scan_chain || $next_chain != $scan_chain} continue
    # a synchronizer's stages keep their scan link, so that its first stage drives its second alone
    if {[regexp {\.stage[0-9]} $first] || [regexp {\.stage[0-9]} $second]} continue
    set before [$block findInst $first]
    set after [$block findInst $second]
    set cost [expr {[distance $before $inst] + [distance $inst $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $index $before $after]
    }
  }
  lassign $best cost index before after
  set shift_in [$after findITerm SI]
  set link [$shift_in getNet]
  $shift_in disconnect
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net]
    [$inst findITerm QN] connect $output
  }
  $shift_in connect $output
  [$inst findITerm SE] connect [[$before findITerm SE] getNet]
  touch $link
  touch $output
  touch [[$before findITerm SE] getNet]
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "$scan_chain [$inst getName]"]
  puts "eco: [$inst getName] joins chain $scan_chain between [$before getName] and [$after getName]"
}
set chain_out [open $::env(ECO_CHAINS_OUT) w]
puts $chain_out [join $chain_lines "\n"]
close $chain_out

# the gaps are filled again
set fill_masters {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement -prefix ${prefix}_FILL_ $fill_masters
check_placement -verbose

# what changed
set out [open $::env(ECO_CHANGES_OUT) w]
foreach inst $added {
  puts $out "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed {
  puts $out "removed $name"
}
foreach name $freed {
  puts $out "fill-removed $name"
}
close $out

# wires of the touched nets are taken away and their global routes made anew
foreach net [dict values $touched] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
supply_connect
global_route -end_incremental
set out [open $::env(ECO_CHANGES_OUT) a]
foreach name [lsort [dict keys $touched]] {
  puts $out "rerouted $name"
}
close $out
puts "eco: [dict size $touched] nets to route again"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
save_stage 7_1_eco_netlist
