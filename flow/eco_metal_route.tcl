source flow/common.tcl

# a scratch database from the DEF, in which every wire that stays is a special wire
read_views
read_def $results/7_1_eco_spares.def
set block [ord::get_db_block]

foreach name [split [string trim [exec cat $::env(ECO_NETS)]] "\n"] {
  set changing($name) 1
}

# held wires
# The router leaves special wires alone but moves regular neighbours, so every wire that is not
# routed again is made special with its own shapes.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists changing([$net getName])]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as $boxes special shapes"

# the changed nets, below the held layers
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
  -output_drc $reports/7_2_eco_route.drc.rpt -verbose 1

write_def $results/7_2_eco_scratch.def
