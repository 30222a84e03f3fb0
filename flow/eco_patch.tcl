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
# Environment: ECO_DB, ECO_DRC (the router's last report), ECO_OUT.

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

write_db $::env(ECO_OUT)
