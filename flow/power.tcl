source flow/common.tcl

load_stage 2_3_taps

supply_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on the m7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, below the 45 nm that the rule deck asks for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# sram grid, m5 straps over the m4 supply pins
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# keep-out on V1 around the grid's V1 cuts
# The rule deck wants 30 nm between V1 cuts whose edges have no 5 nm M2 end-cap, on every side and
# corner to corner (V1.S.3); the technology file that the router reads asks for 18 nm. The grid's
# cuts on the M1 rails have no end-cap, and the router put signal V1 cuts on the M2 track 45 nm from
# a rail, 27 nm from them (160 markers in a sample of the die, run r4). Each grid V1 array gets a V1
# obstruction 12 nm larger on every side, so that the router's 18 nm from it makes 30 nm from the cuts.
set block [ord::get_db_block]
set v1 [[[ord::get_db] getTech] findLayer V1]
set bloat 12
set keep_outs 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set cuts [lmap cut [$box getViaBoxes] {
        if {[$cut getTechLayer] ne "NULL" && [[$cut getTechLayer] getName] eq "V1"} { set cut } else { continue }
      }]
      if {![llength $cuts]} continue
      set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { $cut xMin }]]
      set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { $cut yMin }]]
      set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { $cut xMax }]]
      set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { $cut yMax }]]
      odb::dbObstruction_create $block $v1 [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]
      incr keep_outs
    }
  }
}
puts "power: $keep_outs V1 keep-outs around the grid's V1 cuts"
if {!$keep_outs} {
  error "power: the grid has no V1 cuts"
}

# m7 straps, for the feed points of sign-off
set straps [open $results/2_4_power.straps w]
foreach name {VDD VSS} {
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        puts $straps "$name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]"
      }
    }
  }
}
close $straps

save_stage 2_4_power
