set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# inner corner of the L
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] != [$die xMin] && [$point getX] != [$die xMax]
      && [$point getY] != [$die yMin] && [$point getY] != [$die yMax]} {
    set corner_x [ord::dbu_to_microns [$point getX]]
    set corner_y [ord::dbu_to_microns [$point getY]]
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# pins along one edge, centres on the layer's tracks and the pin reaching inwards from the edge
proc place_edge {names layer x y dx dy inward_x inward_y} {
  if {$layer eq "met2"} {
    set size {0.28 2.0}
    set pitch 0.46
  } else {
    set size {2.0 0.3}
    set pitch 0.68
  }
  set offset [expr {$pitch / 2.0}]
  foreach name $names {
    if {$layer eq "met2"} {
      set at_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
      set at_y [expr {$y + $inward_y}]
    } else {
      set at_x [expr {$x + $inward_x}]
      set at_y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
    }
    place_pin -pin_name $name -layer $layer -location [list $at_x $at_y] -pin_size $size
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
}

# front end, west edge beside the sample buffer
set front_end [port_names {rst_rx_n rx_valid rx_sof rx_i* rx_clk rx_q*}]
place_edge $front_end met3 $die_left [expr {$die_top - 420.0}] 0 6.8 1 0

# decoder stream, both notch edges within 200 um of the inner corner
set decoder [port_names {dec_valid dec_ready dec_last dec_exp* dec_data*}]
place_edge [lrange $decoder 0 19] met2 [expr {$corner_x + 15.0}] $corner_y 9.2 0 0 -1
place_edge [lrange $decoder 20 end] met3 $corner_x [expr {$corner_y + 15.0}] 0 9.52 -1 0

# clocks and resets on the south edge below the west channel of the combiner
# banks, where the clock hub stands (flow/clock_tree.tcl): the channel runs
# north between the datapath's west column and the banks, which puts the hub
# nearer the datapath than the inner corner, whose trunk cost 1.3 ns (run 5)
set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth]]
set channel_x [expr {$corner_x - 75.0 - $bank_width - 25.0}]
set clocks [port_names {clk_dsp clk_bus clk_slp rst_dsp_n rst_bus_n rst_slp_n}]
place_edge $clocks met2 [expr {$channel_x - 23.0}] $die_bottom 9.2 0 0 1

# host bus east of them, under the bus registers, then power manager and test
set host [port_names {irq s_axi_*}]
place_edge $host met2 [expr {$channel_x + 60.0}] $die_bottom 9.2 0 0 1
set host_end [expr {$channel_x + 60.0 + 9.2 * [llength $host]}]
set power_manager [port_names {pm_*}]
place_edge $power_manager met2 [expr {$host_end + 20.0}] $die_bottom 9.2 0 0 1
set test [port_names {test_mode scan_en scan_in* scan_out*}]
place_edge $test met2 [expr {$host_end + 40.0 + 9.2 * [llength $power_manager]}] $die_bottom 9.2 0 0 1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"
      && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 901 "ports without a planned edge: $unplaced"
}
