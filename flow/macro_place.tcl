set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# inner corner of the L
set points [[$block getCoreAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] != [$core xMin] && [$point getX] != [$core xMax]
      && [$point getY] != [$core yMin] && [$point getY] != [$core yMax]} {
    set corner_x [ord::dbu_to_microns [$point getX]]
    set corner_y [ord::dbu_to_microns [$point getY]]
  }
}

set channel 60.0
set cross_channel 150.0
# the hook is sourced inside a procedure, so shared settings are global
set ::site_width 0.46
set ::row_height 2.72
set site_width $::site_width
set row_height $::row_height

proc macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [macro_size sky130_sram_2kbyte_1rw1r_32x512_8] large_width large_height
lassign [macro_size sky130_sram_1kbyte_1rw1r_32x256_8] small_width small_height

# every macro by master, so that an extra or renamed one stops the flow
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros [$inst getName]
  }
}

# snap away from the edge or macro that the channel is measured from
proc snap {value origin grid direction} {
  set steps [expr {($value - $origin) / $grid}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $grid}]
}

# side of a pin in the R0 view, from the macro's LEF
proc pin_side {mterm} {
  set master [$mterm getMaster]
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list W $x E [expr {[$master getWidth] - $x}] S $y N [expr {[$master getHeight] - $y}]]
  set best W
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

# the orientation that puts most of each pin group on its wanted sides
proc best_orientation {master_name goals} {
  set flips {R0 {} MX {S N N S} MY {W E E W} R180 {S N N S W E E W}}
  set best_score -1
  foreach orientation {R0 MX MY R180} {
    set score 0
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
      set side [string map [dict get $flips $orientation] [pin_side $mterm]]
      foreach {patterns wanted} $goals {
        foreach pattern $patterns {
          if {[string match $pattern [$mterm getName]] && $side in $wanted} {
            incr score
          }
        }
      }
    }
    if {$score > $best_score} {
      set best_score $score
      set best $orientation
    }
  }
  return $best
}

# global routing loses a whole gcell row or column of tracks beside a macro
# whose obstruction edge falls just past a gcell line, and pins on that edge are
# then unreachable. flow/macro_gcells.txt (made by scripts/gcell_sweep.sh) holds
# the routing resource of one macro in an empty die against its offset from the
# gcell grid, for each master, orientation and axis.
set ::gcell 6.9
set ::gcell_table {}
set table_file [open $::env(CRX_MACRO_GCELLS)]
foreach line [split [read $table_file] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 5} continue
  lassign $line master orientation axis offset resource
  dict lappend ::gcell_table "$master $orientation $axis" [list $offset $resource]
}
close $table_file

proc gcell_fits {master orientation axis value} {
  set entries [dict get $::gcell_table "$master $orientation $axis"]
  set best_resource 0
  foreach entry $entries {
    set best_resource [expr {max($best_resource, [lindex $entry 1])}]
  }
  set offset [expr {fmod($value, $::gcell)}]
  set nearest {}
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $offset)}]
    set distance [expr {min($distance, $::gcell - $distance)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $entry
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > 0.011 && $axis eq "y" || $nearest_distance > 0.231} {
    utl::error FLW 940 "no gcell entry for $master $orientation $axis at offset $offset"
  }
  # a lost row or column costs over a thousand tracks, alignment noise a few hundred
  return [expr {[lindex $nearest 1] >= $best_resource - 400}]
}

# step on the placement grid, away from the channel's reference, until no
# gcell row or column is lost
proc gcell_step {master orientation axis value grid direction} {
  set step [expr {$direction eq "up" ? $grid : -$grid}]
  for {set i 0} {$i < 60} {incr i} {
    if {[gcell_fits $master $orientation $axis $value]} {
      return $value
    }
    set value [expr {$value + $step}]
  }
  utl::error FLW 941 "no position for $master $orientation on $axis"
}

# Signal pins on met4 whose span holds a met4 track. Run 17's detailed route
# left one same-net notch at the FFT delay line's dout1[11] in every iteration
# of its three passes: no track crossed the 0.38 um pin, so the router left it
# off the grid and jogged onto a track 0.19 um below the macro edge. The
# tracks are 0.92 um apart and the sites 0.46 um, so a one-site step decides
# which pins a track crosses.
proc met4_pins_on_track {master_name orientation x} {
  set master [[ord::get_db] findMaster $master_name]
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer met4]]
  lassign [$grid getGridPatternX 0] track_origin track_count track_step
  set width [$master getWidth]
  set origin [ord::microns_to_dbu $x]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "met4"} {
          continue
        }
        if {$orientation in {MY R180}} {
          set low [expr {$origin + $width - [$box xMax]}]
          set high [expr {$origin + $width - [$box xMin]}]
        } else {
          set low [expr {$origin + [$box xMin]}]
          set high [expr {$origin + [$box xMax]}]
        }
        set first [expr {$track_origin + int(ceil(double($low - $track_origin) / $track_step)) * $track_step}]
        if {$first <= $high} {
          incr count
        }
      }
    }
  }
  return $count
}

proc put_macro {name x y x_direction y_direction goals} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 902 "macro $name not found"
  }
  set master [[$inst getMaster] getName]
  set orientation [best_orientation $master $goals]
  set x [gcell_step $master $orientation x $x $::site_width $x_direction]

  # one site further from the reference where more met4 pins then sit on a track
  set next_x [expr {$x_direction eq "up" ? $x + $::site_width : $x - $::site_width}]
  set on_track [met4_pins_on_track $master $orientation $x]
  set next_on_track [met4_pins_on_track $master $orientation $next_x]
  if {$next_on_track > $on_track && [gcell_fits $master $orientation x $next_x]} {
    set x $next_x
    set on_track $next_on_track
  }
  set y [gcell_step $master $orientation y $y $::row_height $y_direction]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  utl::info FLW 942 [format "%s %s at %.2f %.2f, %d met4 pins on a track" $name $orientation $x $y $on_track]
  return [list $x $y]
}

set port0 {din0* dout0* wmask0* addr0* clk0 csb0 web0}

# sample buffer in the north-west corner, port 0 west and north towards the fifo, read port south and east
set buffer_x [snap [expr {$core_left + $channel}] $core_left $site_width up]
set buffer_y [snap [expr {$core_top - $channel - $large_height}] $core_bottom $row_height down]
lassign [put_macro u_sample_buffer.u_ram.u_macro $buffer_x $buffer_y up down [list $port0 {W N} {dout1* clk1} {S E}]] buffer_x buffer_y

# fft delay lines south of it, read ports south towards the fft logic
set delay_y [snap [expr {$buffer_y - $channel - $small_height}] $core_bottom $row_height down]
lassign [put_macro u_fft.u_delay64.u_macro $buffer_x $delay_y up down {{dout1* clk1} S}] delay64_x delay64_y
set delay_x [snap [expr {$delay64_x + $small_width + $channel}] $core_left $site_width up]
put_macro u_fft.u_delay32.u_macro $delay_x $delay_y up down {{dout1* clk1} S}

# combiner banks around a cross channel centred below the inner corner, port 0 facing the channel
set west_x [snap [expr {$corner_x - $cross_channel / 2 - $large_width}] $core_left $site_width down]
set east_x [snap [expr {$corner_x + $cross_channel / 2}] $core_left $site_width up]
set north_y [snap [expr {$corner_y - $channel - $large_height}] $core_bottom $row_height down]
lassign [put_macro u_combiner.u_bank0.u_macro $west_x $north_y down down [list $port0 {E S}]] bank0_x bank0_y
lassign [put_macro u_combiner.u_bank1.u_macro $east_x $north_y up down [list $port0 {W S}]] bank1_x bank1_y
set south_y [snap [expr {min($bank0_y, $bank1_y) - $cross_channel - $large_height}] $core_bottom $row_height down]
put_macro u_combiner.u_bank2.u_macro $west_x $south_y down down [list $port0 {E N}]
put_macro u_combiner.u_bank3.u_macro $east_x $south_y up down [list $port0 {W N}]

if {[llength $macros] != 7} {
  utl::error FLW 903 "expected seven macros, found [llength $macros]"
}
