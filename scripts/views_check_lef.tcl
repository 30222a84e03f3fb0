set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

if {[catch {
  read_db $::env(VIEWS_DB)
  read_lef $::env(VIEWS_LEF)
} message]} {
  puts "FAIL cannot read: $message"
  exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set master [[ord::get_db] findMaster crx]
if {$master eq "NULL"} {
  puts "FAIL the abstract has no macro crx"
  exit 1
}

# class and size
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "size [$master getWidth] by [$master getHeight] against the die's [$die dx] by [$die dy]"
}

# pins against the database's ports
proc boxes_of {shapes} {
  set boxes {}
  foreach box $shapes {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

proc contains {outer inner} {
  lassign $outer layer x1 y1 x2 y2
  lassign $inner inner_layer u1 v1 u2 v2
  expr {$layer eq $inner_layer && $x1 <= $u1 && $y1 <= $v1 && $x2 >= $u2 && $y2 >= $v2}
}

set ports 0
foreach bterm [$block getBTerms] {
  incr ports
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "port $name has no pin in the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$bterm getIoType] [$bterm getSigType]"
  }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_boxes {*}[boxes_of [$bpin getBoxes]]
  }
  set abstract_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend abstract_boxes {*}[boxes_of [$mpin getGeometry]]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    # every strap shape covered, and no shape that the layout lacks
    foreach box $layout_boxes {
      set found 0
      foreach shape $abstract_boxes {
        if {[contains $shape $box]} {
          set found 1
          break
        }
      }
      if {!$found} {
        fail "supply pin $name misses the layout's shape $box"
      }
    }
    foreach shape $abstract_boxes {
      if {$shape ni $layout_boxes} {
        fail "supply pin $name has a shape $shape that the layout lacks"
      }
    }
    if {[llength [lsort -unique [lmap box $abstract_boxes {lindex $box 0}]]] != 1 || [lindex $abstract_boxes 0 0] ne "met5"} {
      fail "supply pin $name is not on met5 alone"
    }
    puts [format "supply pin %s: %d met5 straps" $name [llength $abstract_boxes]]
  } elseif {[lsort $layout_boxes] ne [lsort $abstract_boxes]} {
    fail "pin $name is $abstract_boxes, the port $layout_boxes"
  }
}
if {[llength [$master getMTerms]] != $ports} {
  fail "the abstract has [llength [$master getMTerms]] pins for $ports ports"
}
puts "pins: $ports ports compared"

# gate area behind every input that drives a gate
set gated 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set sinks [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $sinks] == 0} {
    continue
  }
  incr gated
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm ne "NULL" && ![$mterm hasDefaultAntennaModel]} {
    fail "input pin [$bterm getName] has no antenna gate area"
  }
}
puts "antenna: $gated inputs with gates behind them"


# obstructions cover the outline's area on met1 to met4 and nothing of the notch
set outline_area 0
set points [[$block getDieAreaPolygon] getPoints]
set count [$points size]
for {set i 0} {$i < $count} {incr i} {
  set a [$points get $i]
  set b [$points get [expr {($i + 1) % $count}]]
  set outline_area [expr {$outline_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
}
set outline_area [expr {abs($outline_area) / 2}]
set notch_x [expr {[$die xMax] - 1000}]
set notch_y [expr {[$die yMax] - 1000}]
foreach layer {met1 met2 met3 met4} {
  set area 0.0
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne $layer} {
      continue
    }
    set area [expr {$area + double([$obstruction getDX]) * [$obstruction getDY]}]
    lappend boxes $obstruction
  }
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      set a [lindex $boxes $i]
      set b [lindex $boxes $j]
      if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
        fail "$layer obstructions overlap, so their area is not the outline's"
      }
    }
    set box [lindex $boxes $i]
    if {[$box xMin] < $notch_x && [$box xMax] > $notch_x && [$box yMin] < $notch_y && [$box yMax] > $notch_y} {
      fail "$layer obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax] covers the notch"
    }
  }
  if {abs($area - $outline_area) > 1.0} {
    fail [format "%s obstructions cover %.0f um2, the outline %.0f um2" $layer [expr {$area / 1e6}] [expr {$outline_area / 1e6}]]
  } else {
    puts [format "obstruction %s: %.0f um2, the outline's area" $layer [expr {$area / 1e6}]]
  }
}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] ni {met1 met2 met3 met4}} {
    fail "obstruction on [[$obstruction getTechLayer] getName]"
  }
}

# pin order table against the ports
set units [$block getDbUnitsPerMicron]
set csv [open $::env(VIEWS_PINS)]
set header [gets $csv]
if {$header ne "port,direction,edge,layer,x_um,y_um,position_um,order"} {
  fail "pin table header $header"
}
set rows 0
set seen {}
while {[gets $csv line] >= 0} {
  incr rows
  lassign [split $line ,] name direction edge layer x y position order
  dict incr seen $name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin table names $name, which is no port"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  if {abs($x - $centre_x) > 0.001 || abs($y - $centre_y) > 0.001 || $layer ne [[$box getTechLayer] getName]
      || $direction ne [string tolower [$bterm getIoType]]} {
    fail "pin table row $line against $centre_x $centre_y on [[$box getTechLayer] getName]"
  }
  switch $edge {
    south { set on [expr {[$box yMin] == [$die yMin]}] }
    north { set on [expr {[$box yMax] == [$die yMax]}] }
    west { set on [expr {[$box xMin] == [$die xMin]}] }
    east { set on [expr {[$box xMax] == [$die xMax]}] }
    default { set on [expr {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]}] }
  }
  if {!$on} {
    fail "pin table puts $name on the $edge edge"
  }
}
close $csv
set signals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signals
    if {![dict exists $seen [$bterm getName]] || [dict get $seen [$bterm getName]] != 1} {
      fail "port [$bterm getName] is not in the pin table once"
    }
  }
}
puts "pin table: $rows rows for $signals signal ports"

if {$failures} {
  puts "VIEWS LEF FAIL ($failures)"
  exit 1
}
puts "VIEWS LEF PASS"
exit 0
