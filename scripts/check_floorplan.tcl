if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc report {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set result {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set xy [list [microns [$point getX]] [microns [$point getY]]]
    if {$xy ne [lindex $result end] && $xy ne [lindex $result 0]} {
      lappend result $xy
    }
  }
  return $result
}

# corner of an L that lies on none of its bounding edges
proc inner_corner {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach point $points {
    lassign $point x y
    if {$x != $left && $x != $right && $y != $bottom && $y != $top} {
      return $point
    }
  }
  return {}
}

proc box_of {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die_points [polygon_points [$block getDieAreaPolygon]]
lassign [box_of [$block getDieArea]] die_left die_bottom die_right die_top
set die_corner [inner_corner $die_points]

# the core polygon follows the cut rows once macros are in, so rebuild the L from the rows
lassign [box_of [$block getCoreArea]] core_left core_bottom core_right core_top
lassign $die_corner die_corner_x die_corner_y
set core_corner_x $core_left
set core_corner_y $core_bottom
foreach row [$block getRows] {
  lassign [box_of [$row getBBox]] x1 y1 x2 y2
  if {$y1 >= $die_corner_y} {
    set core_corner_x [expr {max($core_corner_x, $x2)}]
  }
  if {$x2 > $die_corner_x} {
    set core_corner_y [expr {max($core_corner_y, $y2)}]
  }
}
set core_points [list [list $core_left $core_bottom] [list $core_right $core_bottom] \
  [list $core_right $core_corner_y] [list $core_corner_x $core_corner_y] \
  [list $core_corner_x $core_top] [list $core_left $core_top]]
set core_corner [list $core_corner_x $core_corner_y]

# outline
set outline_ok [expr {[llength $die_points] == 6 && [llength $core_points] == 6
  && [llength $die_corner] == 2 && [llength $core_corner] == 2}]
report outline $outline_ok "die [llength $die_points] vertices, core [llength $core_points] vertices, inner corner $die_corner"
if {!$outline_ok} {
  puts "checks stopped: the outline is not an L"
  exit 1
}

# utilization
set core_area 0.0
set count [llength $core_points]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $core_points $i] x1 y1
  lassign [lindex $core_points [expr {($i + 1) % $count}]] x2 y2
  set core_area [expr {$core_area + $x1 * $y2 - $x2 * $y1}]
}
set core_area [expr {abs($core_area) / 2.0}]

set macros {}
set macro_area 0.0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= 42.0 && $utilization <= 50.0}] [format \
  "%.1f%% of the L core (%.0f um2): cells %.0f um2, macros %.0f um2, taps %.0f um2 left out, 45%% planned at the floorplan, 42 to 50 accepted" \
  $utilization $core_area $cell_area $macro_area $tap_area]

# macro channels
set channel 60.0
set cross_channel 150.0
set tolerance 0.01
set macro_boxes {}
foreach inst $macros {
  dict set macro_boxes [$inst getName] [box_of [$inst getBBox]]
}

proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {max($bx1 - $ax2, $ax1 - $bx2, 0.0)}]
  set dy [expr {max($by1 - $ay2, $ay1 - $by2, 0.0)}]
  return [expr {hypot($dx, $dy)}]
}

set narrow {}
set names [dict keys $macro_boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set a [lindex $names $i]
    set b [lindex $names $j]
    set distance [gap [dict get $macro_boxes $a] [dict get $macro_boxes $b]]
    set needed $channel
    if {[string match u_combiner.* $a] && [string match u_combiner.* $b]} {
      set needed [expr {$cross_channel - 10.0}]
    }
    if {$distance < $needed - $tolerance} {
      lappend narrow [format "%s to %s %.2f um" $a $b $distance]
    }
  }
}
report macro_channels [expr {[llength $narrow] == 0 && [llength $macros] == 7}] \
  "[llength $macros] macros, between macros at least $channel um, within the combiner cluster at least [expr {$cross_channel - 10.0}] um[expr {[llength $narrow] ? {: } : {}}][join $narrow {, }]"

proc point_inside {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

set edge_faults {}
foreach name $names {
  set box [dict get $macro_boxes $name]
  lassign $box x1 y1 x2 y2
  foreach {x y} [list [expr {$x1 + 0.001}] [expr {$y1 + 0.001}] [expr {$x2 - 0.001}] [expr {$y1 + 0.001}] \
      [expr {$x1 + 0.001}] [expr {$y2 - 0.001}] [expr {$x2 - 0.001}] [expr {$y2 - 0.001}]] {
    if {![point_inside $x $y $core_points]} {
      lappend edge_faults "$name outside the core"
      break
    }
  }
  set count [llength $core_points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $core_points $i] ex1 ey1
    lassign [lindex $core_points [expr {($i + 1) % $count}]] ex2 ey2
    set edge [list [expr {min($ex1, $ex2)}] [expr {min($ey1, $ey2)}] [expr {max($ex1, $ex2)}] [expr {max($ey1, $ey2)}]]
    set distance [gap $box $edge]
    if {$distance > $tolerance && $distance < $channel - $tolerance} {
      lappend edge_faults [format "%s %.2f um from the core edge %s" $name $distance $edge]
    }
  }
}
report core_edge_channels [expr {[llength $edge_faults] == 0}] \
  "every macro flush with the core edge or at least $channel um from it[expr {[llength $edge_faults] ? {: } : {}}][join $edge_faults {, }]"

# pin sides
lassign $die_corner corner_x corner_y
# the clock hub stands 20 um west of the west bank column
set hub_x 1e9
foreach name {u_combiner.u_bank0.u_macro u_combiner.u_bank2.u_macro} {
  set bank [$block findInst $name]
  if {$bank ne "NULL"} {
    set hub_x [expr {min($hub_x, [ord::dbu_to_microns [[$bank getBBox] xMin]] - 20.0)}]
  }
}
set groups {
  front_end {rx_clk rst_rx_n rx_i* rx_q* rx_valid rx_sof}
  decoder {dec_*}
  clocks {clk_dsp clk_bus clk_slp rst_dsp_n rst_bus_n rst_slp_n}
  power_manager {pm_*}
  host {s_axi_* irq}
  test {test_mode scan_en scan_in* scan_out*}
}

proc pin_group {name} {
  global groups
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return {}
}

proc pin_in_place {group box} {
  global die_left die_bottom corner_x corner_y hub_x
  lassign $box x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  switch $group {
    front_end {
      return [expr {$x1 == $die_left}]
    }
    decoder {
      set on_edge [expr {($y2 == $corner_y && $x >= $corner_x) || ($x2 == $corner_x && $y >= $corner_y)}]
      return [expr {$on_edge && hypot($x - $corner_x, $y - $corner_y) <= 200.0}]
    }
    clocks {
      return [expr {$y1 == $die_bottom && abs($x - $hub_x) <= 100.0}]
    }
    default {
      return [expr {$y1 == $die_bottom}]
    }
  }
}

set misplaced {}
set wrong_layer {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group [pin_group [$bterm getName]]
  set pins [$bterm getBPins]
  if {$group eq "" || [llength $pins] == 0} {
    lappend misplaced [$bterm getName]
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met2 met3}} {
        lappend wrong_layer "[$bterm getName] on $layer"
      }
      if {![pin_in_place $group [box_of $box]]} {
        lappend misplaced "[$bterm getName] ($group)"
      }
    }
  }
  incr placed_pins
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  "$placed_pins signal ports: front end west, decoder on the notch edges within 200 um of the inner corner, clocks and resets on the south edge within 100 um of the clock hub's x, power manager, host and test south[expr {[llength $misplaced] ? {: } : {}}][join [lrange $misplaced 0 9] {, }]"
report pin_layers [expr {[llength $wrong_layer] == 0}] \
  "signal pins on met2 and met3 only[expr {[llength $wrong_layer] ? {: } : {}}][join [lrange $wrong_layer 0 9] {, }]"

# macro orientation, by the side of the macro that each pin lies on
proc pin_side {inst iterm} {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  lassign [box_of [$iterm getBBox]] px1 py1 px2 py2
  set x [expr {($px1 + $px2) / 2}]
  set y [expr {($py1 + $py2) / 2}]
  set distances [list W [expr {$x - $x1}] E [expr {$x2 - $x}] S [expr {$y - $y1}] N [expr {$y2 - $y}]]
  set best W
  dict for {side distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $side
    }
  }
  return $best
}

set cluster {}
foreach name $names {
  if {[string match u_combiner.* $name]} {
    lappend cluster [dict get $macro_boxes $name]
  }
}
set cluster_x [expr {([tcl::mathfunc::min {*}[lmap box $cluster {lindex $box 0}]] + [tcl::mathfunc::max {*}[lmap box $cluster {lindex $box 2}]]) / 2}]
set cluster_y [expr {([tcl::mathfunc::min {*}[lmap box $cluster {lindex $box 1}]] + [tcl::mathfunc::max {*}[lmap box $cluster {lindex $box 3}]]) / 2}]

# sides that face the combiner's cross channel
proc channel_sides {box} {
  global cluster_x cluster_y
  lassign $box x1 y1 x2 y2
  set sides {}
  if {$cluster_x > $x2} { lappend sides E }
  if {$cluster_x < $x1} { lappend sides W }
  if {$cluster_y > $y2} { lappend sides N }
  if {$cluster_y < $y1} { lappend sides S }
  return $sides
}

set port0 {din0* dout0* wmask0* addr0* clk0 csb0 web0}
set rules [list \
  u_sample_buffer.u_ram.u_macro {din0* addr0* clk0 csb0 web0} {W N} \
  u_sample_buffer.u_ram.u_macro {dout1* clk1} {S E} \
  u_fft.u_delay64.u_macro {dout1*} {S} \
  u_fft.u_delay32.u_macro {dout1*} {S} \
  u_combiner.u_bank0.u_macro $port0 channel \
  u_combiner.u_bank1.u_macro $port0 channel \
  u_combiner.u_bank2.u_macro $port0 channel \
  u_combiner.u_bank3.u_macro $port0 channel]

set turned {}
foreach {name patterns allowed} $rules {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend turned "$name missing"
    continue
  }
  if {$allowed eq "channel"} {
    set allowed [channel_sides [dict get $macro_boxes $name]]
  }
  set wrong 0
  set total 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        incr total
        if {[pin_side $inst $iterm] ni $allowed} {
          incr wrong
        }
      }
    }
  }
  if {$wrong > 0 || $total == 0} {
    lappend turned "$name [$inst getOrient]: $wrong of $total pins ($patterns) off the sides $allowed"
  }
}
report macro_orientation [expr {[llength $turned] == 0}] \
  "sample buffer port 0 west and north, its read port south and east, fft read ports south, combiner port 0 towards the cross channel[expr {[llength $turned] ? {: } : {}}][join $turned {, }]"

# scan chains
set chain_clocks {clk_dsp clk_dsp clk_dsp clk_dsp clk_dsp clk_bus rx_clk clk_slp}

proc single_input {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

# loads of a net through buffers, inverters and delay cells
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set output [single_input [$iterm getInst]]
      if {$output ne "NULL" && ![string match *df* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}

set chain_faults {}
set chained 0
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set flops {}
  set ended 0
  set broken 0
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    lassign [loads_through_buffers $net] loads ports
    if {"scan_out\[$index\]" in $ports} {
      set ended 1
      break
    }
    set next {}
    foreach load $loads {
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $index breaks after [llength $flops] flip-flops ([llength $next] scan inputs)"
      set broken 1
      break
    }
    set flop [lindex $next 0]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  lappend lengths [llength $flops]
  incr chained [llength $flops]
  if {!$ended} {
    if {!$broken} {
      lappend chain_faults "chain $index does not reach scan_out\[$index\]"
    }
    continue
  }
  set clocks [lsort -unique [lmap flop $flops {clock_root [$flop findITerm CLK]}]]
  if {$clocks ne [list [lindex $chain_clocks $index]]} {
    lappend chain_faults "chain $index clocked by $clocks"
  }
  if {[llength $flops] > 0 && [string match {*.stage1$*} [[lindex $flops end] getName]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [[lindex $flops end] getName]"
  }
}

proc count_loads {port pin master_pattern} {
  lassign [loads_through_buffers [[[ord::get_db_block] findBTerm $port] getNet]] loads
  set count 0
  foreach load $loads {
    if {[[$load getMTerm] getName] eq $pin && [string match $master_pattern [[[$load getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set enabled [count_loads scan_en SCE *df*]
set gate_enables [count_loads test_mode SCE *sdlclkp*]
set gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flip-flops in chains"
}
if {$enabled != $scan_flops} {
  lappend chain_faults "scan_en reaches $enabled of $scan_flops scan enables"
}
if {$gate_enables != $gates} {
  lappend chain_faults "test_mode reaches $gate_enables of $gates clock gates"
}
report scan_chains [expr {[llength $chain_faults] == 0 && $scan_flops > 0}] \
  "8 chains of $lengths flip-flops, five on clk_dsp and one each on clk_bus, rx_clk and clk_slp, none ending on a synchronizer's first stage[expr {[llength $chain_faults] ? {: } : {}}][join [lrange $chain_faults 0 9] {, }]"

# routing layers
set config [open $root/flow/config.mk]
set settings [read $config]
close $config
set layer_settings {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[regexp -line "^export $variable = (\\S+)" $settings -> value]} {
    dict set layer_settings $variable $value
  }
}
set high_wires 0
set allowed_layers {li1 met1 met2 met3 met4}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    if {[$layer getName] ni $allowed_layers} {
      incr high_wires
    }
  }
}
set layers_ok [expr {[dict exists $layer_settings MAX_ROUTING_LAYER]
  && [dict get $layer_settings MAX_ROUTING_LAYER] eq "met4"
  && [dict get $layer_settings MIN_ROUTING_LAYER] eq "met1" && $high_wires == 0}]
report routing_layers $layers_ok "flow settings $layer_settings, signal wire segments and vias above met4: $high_wires"

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
