source flow/common.tcl

set handoff $::env(HANDOFF_DIR)
read_views {slow}
read_db $results/6_final.odb

write_abstract_lef $handoff/$top.lef

# netlist without the cells that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/$top.v
