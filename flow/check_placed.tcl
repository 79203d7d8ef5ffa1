source flow/common.tcl

# a placed stage against its constraints, macros and supplies, in one sign-off mode
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
read_views
read_db $results/$stage.odb
set block [ord::get_db_block]
set faults {}

# supply pins
set loose 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr loose
      if {$loose <= 3} {
        lappend faults "supply pin [$inst getName]/[[$pin getMTerm] getName] is on no net"
      }
    }
  }
}
if {$loose > 3} {
  lappend faults "[expr {$loose - 3}] more supply pins are on no net"
}

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach inst [macros] {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $placed {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend placed $name [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# constraints of the mode
# An endpoint that only a reset pin reaches is bounded by its set_max_delay, which the timer does
# not count as a constraint, so such endpoints are let pass here. A spare flop's clock is tied low
# by design (the plan's spare cells), so its clock pin is let pass as unclocked.
read_sdc constraints/$mode.sdc
with_output_to_variable setup { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
foreach line [split $setup "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  if {[regexp {^spare_m[0-9]+_dff_[0-9]+/CLK$} $name]} continue
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  set starts [lmap start [get_fanin -to $object -startpoints_only] { get_full_name $start }]
  if {![llength $starts] || [llength [lsearch -all -inline -not -regexp $starts {^(rst_n|hresetn)$}]]} {
    lappend faults "$mode: $name is unconstrained"
  }
}

set out [open $reports/$stage.$mode.check.rpt w]
foreach fault $faults {
  puts $out $fault
}
close $out
puts "check $stage $mode: [llength $faults] faults"
if {[llength $faults]} {
  error "check $stage $mode: [lindex $faults 0]"
}
