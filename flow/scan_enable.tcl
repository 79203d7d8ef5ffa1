# scan enable distribution
# scan_en reaches every scan flop and the chains' port gates, and only has to settle within the
# 10 ns shift period, so it gets a fixed tree instead of the repair's buffering: the port drives one
# root buffer, the root a buffer at the middle of each column, and each column buffer the leaf
# buffers of its column, each leaf at the centre of at most $leaf_loads loads.
set block [ord::get_db_block]
set columns 16
set leaf_loads 120
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

set enable_net ""
foreach inst [std_cells] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
  error "scan enable: no net on the scan flops' SE pins"
}
set loads {}
foreach pin [$enable_net getITerms] {
  if {![$pin isOutputSignal]} {
    lappend loads $pin
  }
}

set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / $columns}]
array unset column_loads
foreach pin $loads {
  lassign [[$pin getInst] getLocation] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
  lappend column_loads($column) [list $y $x $pin]
}

proc add_buffer {master name input output x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set trunk [odb::dbNet_create $block scan_en_trunk]
set port_pin ""
foreach pin [$enable_net getITerms] {
  if {[$pin isOutputSignal]} {
    set port_pin $pin
  }
}
if {$port_pin ne ""} {
  lassign [[$port_pin getInst] getLocation] root_x root_y
} else {
  set box [[lindex [$enable_net getBTerms] 0] getBBox]
  set root_x [$box xMin]
  set root_y [$core yMin]
}
foreach pin $loads {
  $pin disconnect
}
add_buffer $trunk_master scan_en_root $enable_net $trunk $root_x $root_y
set leaf_buffers {}
set leaf_nets {}

set leaves 0
for {set column 0} {$column < $columns} {incr column} {
  if {![info exists column_loads($column)]} continue
  set members [lsort -real -index 0 $column_loads($column)]
  set column_net [odb::dbNet_create $block scan_en_column$column]
  set x [expr {[$core xMin] + ($column + 0.5) * $column_width}]
  set y [expr {([$core yMin] + [$core yMax]) / 2}]
  add_buffer $trunk_master scan_en_column_buffer$column $trunk $column_net $x $y

  set groups [expr {int(ceil(double([llength $members]) / $leaf_loads))}]
  set size [expr {int(ceil(double([llength $members]) / $groups))}]
  for {set start 0} {$start < [llength $members]} {incr start $size} {
    set group [lrange $members $start [expr {$start + $size - 1}]]
    set leaf_net [odb::dbNet_create $block scan_en_leaf$leaves]
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member load_y load_x pin
      $pin connect $leaf_net
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set count [llength $group]
    lappend leaf_buffers [add_buffer $leaf_master scan_en_leaf_buffer$leaves $column_net $leaf_net \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    lappend leaf_nets $leaf_net
    incr leaves
  }
}

# The leaves are kept from later repairs. The root and column nets are long enough to need
# repeaters on their wires, which the repair adds.
foreach net $leaf_nets {
  $net setDoNotTouch 1
}
foreach inst $leaf_buffers {
  $inst setDoNotTouch 1
}
puts "scan enable: [llength $loads] loads on $leaves leaf buffers in $columns columns"
