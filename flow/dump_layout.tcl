source flow/common.tcl

# facts of a saved stage for the target check
set stage $::env(CHECK_STAGE)
read_views
read_db $results/$stage.odb
set block [ord::get_db_block]
set out [open $results/$stage.facts.tsv w]

proc microns {args} {
  lmap value $args { format %.3f [ord::dbu_to_microns $value] }
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out "die\t[microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
puts $out "core\t[microns [$core xMin] [$core yMin] [$core xMax] [$core yMax]]"

set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set masters [$master getName] $master
  if {[$inst isDoNotTouch]} {
    puts $out "dont_touch\tcell\t[$inst getName]"
  }
  set box [$inst getBBox]
  set place [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    puts $out "macro\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t[$inst getPlacementStatus]\t$place"
    continue
  }
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      lappend pins "[[$pin getMTerm] getName]=[$net getName]"
    }
  }
  puts $out "cell\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getPlacementStatus]\t$place\t[join $pins { }]"
}

# signal pins of each master in use, for the pins left on no net
dict for {name master} $masters {
  set pins {}
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      lappend pins "[$pin getName]=[$pin getIoType]"
    }
  }
  puts $out "master\t$name\t[$master getType]\t[join $pins { }]"
}

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row\t[$row getName]\t[[$row getSite] getName]\t[$row getOrient]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
}

foreach port [$block getBTerms] {
  set box [$port getBBox]
  set layer ""
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  puts $out "port\t[$port getName]\t[$port getSigType]\t[[$port getNet] getName]\t$layer\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage\t[$blockage getMaxDensity]\t[microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
}

foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out "dont_touch\tnet\t[$net getName]"
  }
}

# layers of the supply wires
foreach net [$block getNets] {
  set layers {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  if {[dict size $layers]} {
    puts $out "wire\t[$net getName]\t[$net getSigType]\t[join [dict keys $layers] { }]"
  }
}
close $out
