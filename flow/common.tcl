# the place-and-route tool's own timer settings (tools/), first in every session
source $::env(PNR_SESSION)

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS)
set reports $::env(REPORTS)
set top $::env(TOP)

# hold margin of the flow's repairs, in ps
# The flow's hold slack at the fast corner differed from sign-off's by at most 3.0 ps in run r12
# (own-agreement), so 5 ps keeps 2 ps over that difference. own-agreement fails above 5 ps.
set hold_margin 5

set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64}

proc corner_libs {corner} {
  global platform vt_names macro_masters
  set libs {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # the oldest release of each group; FF has a later SIMPLE file beside it
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  foreach macro $macro_masters {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  return $libs
}

proc read_views {{corners {slow}}} {
  global platform vt_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }

  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set kit_corner [dict get {slow SS fast FF typical TT} $corner]
    foreach lib [corner_libs $kit_corner] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# the flow times scan and functional paths together
# Scan shift enable and test mode stay free here, unlike in either sign-off mode, so that hold is
# repaired on the shift paths too. The scan ports count from the mean clock arrival, as in sign-off,
# because against the ideal clock the whole insertion delay looks like a hold miss at each scan
# input. Their maximum budget keeps the shift mode's share of the period (2.0 of 10 ns), applied to
# the functional period at which the flow times them.
proc read_constraints {} {
  global platform
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set scan_in [get_ports -quiet scan_in*]
  if {[llength $scan_in]} {
    set core_in [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
      scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
    set core_out [get_ports -quiet {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
      scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
    set core [at_mean_arrival clk]
    set ahb [at_mean_arrival hclk]
    set_input_delay {*}$core -max 250 $core_in
    set_input_delay {*}$core -min 0 $core_in
    set_output_delay {*}$core -max 250 $core_out
    set_output_delay {*}$core -min 0 $core_out
    set_input_delay {*}$ahb -max 500 [get_ports {scan_in[15]}]
    set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$ahb -max 500 [get_ports {scan_out[15]}]
    set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]
    set_load 10 [get_ports scan_out*]
  }
  source $platform/setRC.tcl
}

# placed instances of the standard-cell rows
proc std_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# clock port behind a clock net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach port [$net getBTerms] {
    set root [$port getName]
  }
  if {$root eq ""} {
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of($net) $root
  return $root
}

proc supply_connect {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# every stage leaves new cells on the supplies before it saves
proc save_stage {name} {
  global results
  supply_connect
  write_db $results/$name.odb
}

proc load_stage {name {corners {slow}}} {
  global results
  read_views $corners
  read_db $results/$name.odb
  read_constraints
}

proc report_stage {name} {
  global reports
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/$name.hold.rpt
  report_tns > $reports/$name.summary.rpt
  report_wns >> $reports/$name.summary.rpt
  report_worst_slack -max >> $reports/$name.summary.rpt
  report_worst_slack -min >> $reports/$name.summary.rpt
  report_design_area >> $reports/$name.summary.rpt
}

# layers and cells for placement, repair and routing
# M1 holds the cell pins and rails, so signal wires start on M2. M8 and M9 stay free for the
# power of the next level up.
proc layout_settings {} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]
}
