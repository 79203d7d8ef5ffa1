source flow/common.tcl

set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
set block [ord::get_db_block]

# spares joined to the patch, tie pins cut
source $::env(ECO_EDITS)

# wires of the changed nets go, and only those nets are routed again
set changed [split [string trim [exec cat $::env(ECO_NETS)]] "\n"]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco spares: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco spares: [llength $changed] nets without wires"

save_stage 7_1_eco_spares
write_def $results/7_1_eco_spares.def
