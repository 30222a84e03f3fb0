# Patch ECO on the finished block: metal added where the router left a
# spacing marker between two shapes of one net.
#
# Runs 15 and 17 ended detailed routing with one met4 spacing marker on
# u_fft.macro_data32[11], at the pin dout1[11] of the FFT's 32-word SRAM,
# whose pin stands 0.6 um from the macro's obstructions on both sides. The
# router reaches the pin from a met4 jog 0.19 um below the macro's edge, so
# the jog, the wire and the pin leave a notch narrower than the met4 spacing
# of 0.3 um. Routing the net alone again, with its neighbours held, gave the
# same notch, and so did run 15's reroute of the whole block. The notch is
# filled with metal of the same net, as wide as the pin it meets.
# Environment: ECO_DB, ECO_DRC (the router's last report), ECO_OUT, ECO_RESIZE
# (pairs of instance and master).

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

if {![file readable $::env(ECO_DRC)]} {
  utl::error FLW 960 "patch eco: cannot read $::env(ECO_DRC)"
}
set markers {}
set report [open $::env(ECO_DRC)]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> type]} {
    set sources {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
    set sources [regexp -all -inline {\S+} $text]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $type $sources $layer [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
  }
}
close $report
utl::info FLW 961 "patch eco: [llength $markers] markers"

# only a notch within one net can be filled
set patches [dict create]
foreach marker $markers {
  lassign $marker type sources layer_name box
  if {$type ne "Metal Spacing" || [llength $sources] != 1 || ![string match net:* [lindex $sources 0]]} {
    utl::error FLW 962 "patch eco: marker '$type' of $sources at $box is not a notch within one net"
  }
  set net [$block findNet [string range [lindex $sources 0] 4 end]]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 963 "patch eco: no signal net for $sources"
  }
  set layer [$tech findLayer $layer_name]
  lassign $box x0 y0 x1 y1

  # as wide as a pin of the net that the notch meets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set orient [$inst getOrient]
    set bbox [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne $layer} {
          continue
        }
        set mx0 [$pin_box xMin]
        set my0 [$pin_box yMin]
        set mx1 [$pin_box xMax]
        set my1 [$pin_box yMax]
        switch -- $orient {
          R0 {}
          MX {lassign [list [expr {$height - $my1}] [expr {$height - $my0}]] my0 my1}
          MY {lassign [list [expr {$width - $mx1}] [expr {$width - $mx0}]] mx0 mx1}
          R180 {
            lassign [list [expr {$width - $mx1}] [expr {$width - $mx0}]] mx0 mx1
            lassign [list [expr {$height - $my1}] [expr {$height - $my0}]] my0 my1
          }
          default {utl::error FLW 965 "patch eco: orientation $orient of [$inst getName]"}
        }
        set px0 [expr {[$bbox xMin] + $mx0}]
        set py0 [expr {[$bbox yMin] + $my0}]
        set px1 [expr {[$bbox xMin] + $mx1}]
        set py1 [expr {[$bbox yMin] + $my1}]
        if {($py0 == $y1 || $py1 == $y0) && $px0 < $x1 && $px1 > $x0} {
          set x0 [expr {min($x0, $px0)}]
          set x1 [expr {max($x1, $px1)}]
        } elseif {($px0 == $x1 || $px1 == $x0) && $py0 < $y1 && $py1 > $y0} {
          set y0 [expr {min($y0, $py0)}]
          set y1 [expr {max($y1, $py1)}]
        }
      }
    }
  }
  dict lappend patches [$net getName] [list $layer $x0 $y0 $x1 $y1]
}

dict for {name boxes} $patches {
  set boxes [lsort -unique $boxes]
  set net [$block findNet $name]
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
    utl::info FLW 964 [format "patch eco: %s filled on %s from (%.3f, %.3f) to (%.3f, %.3f)" $name [$layer getName] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
  $encoder end
}

# drivers resized in place, with the fill cells beside them giving the room
#
# In run 17 detailed routing took _66660_ (inv_1) 350 um round a congested
# channel to its two loads, and sign-off read 0.953 ns of slew there at ss.
# inv_6 starts at the same site, its pins cover the wires' existing access
# points, and the fill_8 to its right leaves room for it, so the wires stay
# as they are.
proc crx_pin_boxes {inst mterm} {
  set orient [$inst getOrient]
  set bbox [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      switch -- $orient {
        R0 {}
        MX {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
        MY {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
        R180 {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {utl::error FLW 965 "patch eco: orientation $orient of [$inst getName]"}
      }
      lappend boxes [list [expr {[$bbox xMin] + $x0}] [expr {[$bbox yMin] + $y0}] \
        [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}]]
    }
  }
  return $boxes
}

proc crx_inside {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set resize [expr {[info exists ::env(ECO_RESIZE)] ? $::env(ECO_RESIZE) : ""}]
set db [ord::get_db]
foreach {inst_name master_name} $resize {
  set inst [$block findInst $inst_name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 966 "patch eco: no instance $inst_name or master $master_name"
  }
  set old_master [$inst getMaster]
  set pads($inst_name) {}
  set bbox [$inst getBBox]
  set x_end [expr {[$bbox xMin] + [$master getWidth]}]

  # every via that lands on a pin of the instance must land on the new pin too
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set old_boxes [crx_pin_boxes $inst [$iterm getMTerm]]
    set new_mterm [$master findMTerm [[$iterm getMTerm] getName]]
    if {$new_mterm eq "NULL"} {
      utl::error FLW 967 "patch eco: $master_name has no pin [[$iterm getMTerm] getName]"
    }
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {![crx_inside $old_boxes $x $y]} {
          continue
        }
        $inst swapMaster $master
        set new_boxes [crx_pin_boxes $inst $new_mterm]
        $inst swapMaster $old_master
        if {![crx_inside $new_boxes $x $y]} {
          utl::error FLW 968 "patch eco: the via of [$net getName] at ($x, $y) misses pin [$new_mterm getName] of $master_name"
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          utl::error FLW 959 "patch eco: the via of [$net getName] at ($x, $y) on $inst_name is not a technology via"
        }
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq [$tech findLayer li1]} {
            lappend pads($inst_name) [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $new_boxes
          }
        }
      }
    }
  }

  # only fill cells in the way
  set fillers {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$bbox yMin] || [$other_box xMax] <= [$bbox xMax] || [$other_box xMin] >= $x_end} {
      continue
    }
    if {![string match sky130_fd_sc_hd__fill_* [[$other getMaster] getName]]} {
      utl::error FLW 969 "patch eco: [$other getName] stands where $master_name would reach"
    }
    lappend fillers $other
  }
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  $inst swapMaster $master
  utl::info FLW 957 "patch eco: $inst_name [$old_master getName] -> $master_name, [llength $fillers] fill cells taken out"

  # A via's li1 pad that stands off the new pin's edge leaves a notch of
  # li1 against the pin's next shape (run 17: 0.13 um between the output pad
  # and the bar of inv_6's Y, against 0.17 um). Such gaps are filled.
  set li1 [$tech findLayer li1]
  set spacing [ord::microns_to_dbu 0.17]
  foreach {net_name x0 y0 x1 y1 boxes} $pads($inst_name) {
    set fills {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 >= $y1 && $by0 - $y1 < $spacing} {
        lappend fills [list [expr {max($x0, $bx0)}] $y1 [expr {min($x1, $bx1)}] $by0]
      } elseif {$bx0 < $x1 && $bx1 > $x0 && $by1 <= $y0 && $y0 - $by1 < $spacing} {
        lappend fills [list [expr {max($x0, $bx0)}] $by1 [expr {min($x1, $bx1)}] $y0]
      } elseif {$by0 < $y1 && $by1 > $y0 && $bx0 >= $x1 && $bx0 - $x1 < $spacing} {
        lappend fills [list $x1 [expr {max($y0, $by0)}] $bx0 [expr {min($y1, $by1)}]]
      } elseif {$by0 < $y1 && $by1 > $y0 && $bx1 <= $x0 && $x0 - $bx1 < $spacing} {
        lappend fills [list $bx1 [expr {max($y0, $by0)}] $x0 [expr {min($y1, $by1)}]]
      }
    }
    if {![llength $fills]} {
      continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $net_name] getWire]
    foreach fill $fills {
      lassign $fill fx0 fy0 fx1 fy1
      set x [expr {($fx0 + $fx1) / 2}]
      set y [expr {($fy0 + $fy1) / 2}]
      $encoder newPath $li1 ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$fx0 - $x}] [expr {$fy0 - $y}] [expr {$fx1 - $x}] [expr {$fy1 - $y}]
      utl::info FLW 958 [format "patch eco: %s filled on li1 from (%.3f, %.3f) to (%.3f, %.3f)" $net_name \
        [ord::dbu_to_microns $fx0] [ord::dbu_to_microns $fy0] [ord::dbu_to_microns $fx1] [ord::dbu_to_microns $fy1]]
    }
    $encoder end
  }
}
if {[llength $resize]} {
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  check_placement
  global_connect
}

write_db $::env(ECO_OUT)
