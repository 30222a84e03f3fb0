source [file join [file dirname [info script]] legalize_padding.tcl]

# No signal runs along the die's edge on the lowest layer of its direction.
# Run 10's global route put six output nets (scan_out, pm_stop_ack,
# pm_wake_ack) on met1 for up to 1.3 mm in the gcell row below the core, where
# no cell uses met1; detailed routing kept them there, and sign-off read
# 1.06 ns of slew at scan_out[2] against 0.75 (the flow's own extraction
# 0.81). The strip between each edge of the L and the core's edge gets a
# routing obstruction on met1 (horizontal edges) or met2 (vertical edges),
# so that such runs take met3 or met4, as they did in a trial on run 10's
# clocked block. Pins stand on met2 on level edges and on met3 on upright
# ones (flow/pin_place.tcl), so they keep their own layer. The met1 strips
# reach the outer edge of the core's rail: run 15's strips stopped 0.9 um
# short of the core's edge, the rail covered 0.24 um of that, and the router
# ran two nets in the 0.66 um left and shorted them across the rail.
proc crx_edge_strips {} {
  set die {}
  foreach value $::env(CRX_DIE_AREA) {
    lappend die [ord::microns_to_dbu $value]
  }
  set core {}
  foreach value $::env(CRX_CORE_AREA) {
    lappend core [ord::microns_to_dbu $value]
  }
  if {[llength $die] != [llength $core] || [llength $die] < 8 || [llength $die] % 2} {
    utl::error FLW 936 "edge strips: CRX_DIE_AREA and CRX_CORE_AREA need the same number of corners"
  }
  set gap [ord::microns_to_dbu 0.9]
  set rail_half [ord::microns_to_dbu 0.24]
  set count [expr {[llength $die] / 2}]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $die [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $die [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    lassign [lrange $core [expr {2 * $i}] [expr {2 * $i + 1}]] cx cy
    if {$y0 == $y1} {
      # horizontal edge: from the die edge to the core's outer rail
      set inner [expr {$cy > $y0 ? $cy - $rail_half : $cy + $rail_half}]
      lappend strips met1 [list [expr {min($x0, $x1)}] [expr {min($y0, $inner)}] \
        [expr {max($x0, $x1)}] [expr {max($y0, $inner)}]]
    } elseif {$x0 == $x1} {
      set inner [expr {$cx > $x0 ? $cx - $gap : $cx + $gap}]
      lappend strips met2 [list [expr {min($x0, $inner)}] [expr {min($y0, $y1)}] \
        [expr {max($x0, $inner)}] [expr {max($y0, $y1)}]]
    } else {
      utl::error FLW 937 "edge strips: die edge $i is not upright or level"
    }
  }
  return $strips
}
set crx_tech [ord::get_db_tech]
foreach {layer box} [crx_edge_strips] {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create [ord::get_db_block] [$crx_tech findLayer $layer] $x0 $y0 $x1 $y1
  utl::info FLW 935 "edge strip: $layer obstructed in [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]"
}

# the platform's layer adjustment of 0.2 stays. With 0.45/0.45/0.35/0.1 the
# placed and clocked block overflowed 241 times in global routing (in the
# channel between the combiner bank rows, and with zero capacity in the gcell
# rows of bank pin edges); with 0.2 the same database routed with none.

# The repair after global routing aims at half the slew limit. Antenna diodes
# come after it and load long nets again: run 5 ended with 1.1 ns at diodes
# (global-route estimate) against 0.75, and a repair behind the diodes stops on
# inconsistent parasitics (EST-0104). Placement keeps the margin of config.mk.
set ::env(SLEW_MARGIN) 50

# Drivers whose own output slew is over the repair's target on a short net
# take the next drive strength first. In run 19 the flow's repair on
# global-route parasitics kept adding repeaters behind one a2111oi_1 (0.58 ns
# out of the cell on a 4 um net, _12255_) for over two hours, and a repair on
# placement parasitics crashed on the same net.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set slew_target [expr {0.75 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set short_net [ord::microns_to_dbu 20.0]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $short_net} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1 || [get_property $pin slew_max] <= $slew_target} {
      continue
    }
    set stronger ""
    foreach candidate [get_lib_cells -quiet */${base}_*] {
      set name [get_property $candidate name]
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set banned 1
        }
      }
      if {[regexp {_(\d+)$} $name -> other] && $other > $drive && !$banned
          && ($stronger eq "" || $other < $stronger_drive)} {
        set stronger $name
        set stronger_drive $other
      }
    }
    if {$stronger ne ""} {
      replace_cell [$inst getName] $stronger
      incr upsized
    }
  }
}
utl::info FLW 938 "global route: $upsized drivers over the slew target on short nets sized up"
detailed_placement
check_placement -verbose
global_connect

# clock balance on global-route parasitics, legalized like the flow's own
# steps after global routing
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] clock_balance_grt.tcl]

