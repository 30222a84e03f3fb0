read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set out $::env(VIEWS_OUT)
set source "6_final.odb of flow variant $::env(VIEWS_VARIANT)"
set units [$block getDbUnitsPerMicron]

proc um {value} {
  set text [format %.3f [expr {double($value) / $::units}]]
  return [regsub {\.?0+$} $text ""]
}

# outline
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
  set outline [lrange $outline 0 end-1]
}
set die [$block getDieArea]

proc inside {x y} {
  set count 0
  set last [lindex $::outline end]
  foreach point $::outline {
    lassign $last x1 y1
    lassign $point x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + double($x2 - $x1) * ($y - $y1) / ($y2 - $y1)} {
      incr count
    }
    set last $point
  }
  return [expr {$count % 2}]
}

# outline edges, named by the side they face, with inner_ for those off the bounding box
set edges {}
set last [lindex $outline end]
foreach point $outline {
  lassign $last x1 y1
  lassign $point x2 y2
  set middle_x [expr {($x1 + $x2) / 2.0}]
  set middle_y [expr {($y1 + $y2) / 2.0}]
  if {$y1 == $y2} {
    set side [expr {[inside $middle_x [expr {$middle_y - 1}]] ? "north" : "south"}]
    set on_box [expr {$y1 == [$die yMin] || $y1 == [$die yMax]}]
  } else {
    set side [expr {[inside [expr {$middle_x - 1}] $middle_y] ? "east" : "west"}]
    set on_box [expr {$x1 == [$die xMin] || $x1 == [$die xMax]}]
  }
  if {!$on_box} {
    set side inner_$side
  }
  lappend edges [list $side [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  set last $point
}

proc edge_of {box} {
  foreach edge $::edges {
    lassign $edge side x1 y1 x2 y2
    if {$y1 == $y2 && ([$box yMin] == $y1 || [$box yMax] == $y1) && [$box xMin] >= $x1 && [$box xMax] <= $x2} {
      return [list $side [expr {([$box xMin] + [$box xMax]) / 2.0 - $x1}]]
    }
    if {$x1 == $x2 && ([$box xMin] == $x1 || [$box xMax] == $x1) && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      return [list $side [expr {([$box yMin] + [$box yMax]) / 2.0 - $y1}]]
    }
  }
  error "pin shape [um [$box xMin]] [um [$box yMin]] does not touch the outline"
}

# signal and supply pins
set signal_pins {}
set supply_pins {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    error "port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list $bterm $boxes]
  } else {
    lappend signal_pins [list $bterm $boxes]
  }
}

# antenna areas of the cells behind each port, from the cell and sram views
set antenna {}
foreach file $::env(VIEWS_CELL_LEFS) {
  set input [open $file]
  set macro ""
  set pin ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind value]} {
      dict set antenna $macro/$pin $kind $value
    }
  }
  close $input
}

proc antenna_areas {bterm} {
  set areas [dict create ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $areas
  }
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $::antenna $key]} {
      dict for {kind value} [dict get $::antenna $key] {
        dict set areas $kind [expr {[dict get $areas $kind] + $value}]
      }
    }
  }
  return $areas
}

# lef abstract
set lef [open $out/crx.lef.tmp w]
puts $lef "# crx abstract, written by scripts/views_layout.tcl from $source"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO crx"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN crx 0 0 ;"
puts $lef "  SIZE [um [expr {[$die xMax] - [$die xMin]}]] BY [um [expr {[$die yMax] - [$die yMin]}]] ;"

proc write_pin {lef bterm use boxes} {
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  if {$use eq "SIGNAL"} {
    dict for {kind area} [antenna_areas $bterm] {
      if {$area > 0} {
        puts $lef [format "    %s %.4f ;" $kind $area]
      }
    }
  }
  puts $lef "    PORT"
  set layer ""
  foreach box $boxes {
    set box_layer [[$box getTechLayer] getName]
    if {$box_layer ne $layer} {
      puts $lef "      LAYER $box_layer ;"
      set layer $box_layer
    }
    puts $lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
  }
  puts $lef "    END"
  puts $lef "  END [$bterm getName]"
}

foreach pin $signal_pins {
  lassign $pin bterm boxes
  write_pin $lef $bterm SIGNAL $boxes
}

# the pdn gives each met5 strap both its whole length and a square at the die edge as pin
# shapes, so shapes inside another of the same layer are dropped
foreach pin $supply_pins {
  lassign $pin bterm boxes
  set kept {}
  foreach box $boxes {
    set covered 0
    foreach other $boxes {
      if {$other ne $box && [$other getTechLayer] eq [$box getTechLayer]
          && [$other xMin] <= [$box xMin] && [$other yMin] <= [$box yMin]
          && [$other xMax] >= [$box xMax] && [$other yMax] >= [$box yMax]
          && ([$other xMax] - [$other xMin]) * ([$other yMax] - [$other yMin]) > ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend kept $box
    }
  }
  set kept [lsort -command {apply {{a b} {expr {[$a yMin] != [$b yMin] ? [$a yMin] - [$b yMin] : [$a xMin] - [$b xMin]}}}} $kept]
  write_pin $lef $bterm [$bterm getSigType] $kept
}

# obstructions cover the L on met1 to met4 and leave the notch free for the chip's wiring.
# write_abstract_lef -bloat_occupied_layers would cover the whole bounding box
set polygon {}
foreach point $outline {
  lassign $point x y
  lappend polygon [um $x] [um $y]
}
puts $lef "  OBS"
foreach layer {met1 met2 met3 met4} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      POLYGON $polygon ;"
}
puts $lef "  END"
puts $lef "END crx\n"
puts $lef "END LIBRARY"
close $lef
file rename -force $out/crx.lef.tmp $out/crx.lef

# pin order
set rows {}
foreach pin $signal_pins {
  lassign $pin bterm boxes
  set box [lindex $boxes 0]
  lassign [edge_of $box] side position
  lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $position]
}
set csv [open $out/crx_pins.csv w]
puts $csv "port,direction,edge,layer,x_um,y_um,position_um,order"
foreach edge $edges {
  set side [lindex $edge 0]
  set on_edge [lsort -real -index 6 [lsearch -all -inline -index 2 -exact $rows $side]]
  set order 0
  foreach row $on_edge {
    incr order
    lset row 6 [um [lindex $row 6]]
    puts $csv [join [concat $row $order] ,]
  }
}
close $csv

# netlists, without the taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
foreach {name flags} {crx.v {} crx.pg.v -include_pwr_gnd} {
  write_verilog {*}$flags -remove_cells $physical $out/$name.tmp
  set input [open $out/$name.tmp]
  set output [open $out/$name w]
  puts $output "// crx netlist, written by scripts/views_layout.tcl from $source"
  fcopy $input $output
  close $input
  close $output
  file delete $out/$name.tmp
}
