source flow/common.tcl

read_views
read_verilog $results/1_synth.v
link_design $top

# scan ports
set block [ord::get_db_block]
foreach {name direction} {scan_in INPUT scan_out OUTPUT} {
  for {set chain 0} {$chain < 16} {incr chain} {
    set net [odb::dbNet_create $block "$name\[$chain\]"]
    set port [odb::dbBTerm_create $net "$name\[$chain\]"]
    $port setIoType $direction
  }
}
read_constraints

# what the plan needs from the netlist
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [std_cells] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    incr flops
  }
}
set macro_facts {}
foreach inst [macros] {
  set master [$inst getMaster]
  set pins 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      incr pins
    }
  }
  lappend macro_facts [format {{"name": "%s", "master": "%s", "width": %.4f, "height": %.4f, "pins": %d}} \
    [string map {\\ \\\\} [$inst getName]] [$master getName] [ord::dbu_to_microns [$master getWidth]] \
    [ord::dbu_to_microns [$master getHeight]] $pins]
}
set port_names [lmap port [$block getBTerms] { format {"%s"} [string map {\\ \\\\} [$port getName]] }]
set facts [open $results/2_1_floorplan.facts.json w]
puts $facts [format {{"cell_area": %.3f, "scan_growth": %.3f, "flops": %d, "macros": [%s], "ports": [%s]}} \
  $cell_area $scan_growth $flops [join $macro_facts ", "] [join $port_names ", "]]
close $facts

exec $::env(PYTHON) flow/floorplan.py $results/2_1_floorplan.facts.json --outline flow/outline.json \
  --tcl $results/2_1_floorplan.plan.tcl --summary $reports/2_1_floorplan.json
source $results/2_1_floorplan.plan.tcl

set keep_out [open $results/2_1_floorplan.halo.tcl w]
puts $keep_out "set macro_halo $macro_halo"
close $keep_out

# macros stay where the plan put them
foreach inst [macros] {
  $inst setPlacementStatus FIRM
}

# pins where the released abstract has them
# The outline and the pins are frozen at release 1.1's abstract (make handoff in run r12). The pin
# placer chooses places from the netlist, so a new synthesis moved 385 of 427 pins by up to 10 um
# while keeping their sides (run r13), and the integrator's abstract would change with it. The
# side constraints above stay as the plan's statement; every pin is placed from the abstract.
set die_box [$block getDieArea]
exec $::env(PYTHON) flow/frozen_pins.py $::env(FROZEN_PINS) --facts $results/2_1_floorplan.facts.json \
  --die [ord::dbu_to_microns [$die_box dx]] [ord::dbu_to_microns [$die_box dy]] --tcl $results/2_1_floorplan.pins.tcl
source $results/2_1_floorplan.pins.tcl
# pin layers by edge, as in the abstract: west and east on M4, north and south on M5
set pin_hor_layer M4
set pin_ver_layer M5
set die_width [$die_box dx]
set die_height [$die_box dy]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "frozen pins: port [$port getName] was not placed"
  }
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 || [$box xMax] >= $die_width} {
        set wanted $pin_hor_layer
      } elseif {[$box yMin] <= 0 || [$box yMax] >= $die_height} {
        set wanted $pin_ver_layer
      } else {
        error "frozen pins: port [$port getName] is not on the die's edge"
      }
      if {$layer ne $wanted} {
        error "frozen pins: port [$port getName] on $layer, its edge takes $wanted"
      }
    }
  }
}

report_design_area > $reports/2_1_floorplan.area.rpt
save_stage 2_1_floorplan
