source flow/common.tcl

load_stage 2_1_floorplan

# every flop becomes its scan twin, shift enable on SE
set block [ord::get_db_block]
set shift_enable [$block findNet scan_en]
set swapped 0
set left {}
foreach inst [std_cells] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    # the twin has two more pins, so the instance is made anew under the same name
    set flop [$inst getName]
    set nets {}
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        lappend nets [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $shift_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
puts "scan swap: $swapped flops"
if {[llength $left]} {
  error "scan swap: [llength $left] registers have no scan twin, such as [lrange $left 0 4]"
}

save_stage 2_2_scan_swap
