# Clock leaves that the ECO's swaps cannot bring into the insertion window
# take a delay cell ahead of their input, and only the two nets at the new
# cell are routed again. Detailed routing lowers the nearest leaves by about
# 0.2 ns against the global-route estimate that the balance reads (run 19:
# four leaves of clk_dsp at 3.199 to 3.24 ns on sign-off's extraction), and a
# leaf without a delay cell above it has nothing to swap. The cells come from
# the ECO's one footprint, so that its next pass tunes them on a new
# extraction.
# Environment: ECO_DB, ECO_SPEF (sign-off's extraction of the same wiring),
# ECO_OUT, ECO_REPORTS, CRX_VIEWS, CRX_FUNC_SDC.

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set window_low 3.29
set window_high 3.71
set tunable {
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
set ::clock_tree_built 1
read_sdc $::env(CRX_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
unset_timing_derate

proc crx_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    utl::error FLW 983 "eco pad: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc crx_miss {arrivals shift low high} {
  set miss 0.0
  foreach arrival $arrivals {
    set value [expr {$arrival + $shift}]
    set miss [expr {$miss + max(0.0, $low - $value) + max(0.0, $value - $high)}]
  }
  return $miss
}

# sinks of the own trees' leaves: dict leaf -> arrivals
sta::find_timing_cmd 1
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[string match clk* [get_property $pin name]]} {
        lappend sinks $pin
      }
    }
  }
}
set leaves [dict create]
foreach pin $sinks {
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [regexp {^crx_ct_(clk_dsp|clk_bus)} [[$candidate getInst] getName]]} {
      dict lappend leaves [[$candidate getInst] getName] [crx_arrival $pin]
    }
  }
}

set early {}
dict for {leaf arrivals} $leaves {
  if {[lindex [lsort -real $arrivals] 0] < $window_low} {
    lappend early $leaf
  }
}
file mkdir $::env(ECO_REPORTS)
set drc $::env(ECO_REPORTS)/eco_pad_drc.rpt
if {![llength $early]} {
  utl::info FLW 986 "eco pad: 0 clock leaves padded"
  close [open $drc w]
  write_db $::env(ECO_OUT)
  exit
}

# the router's incremental mode follows every change from here on
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
remove_fillers
global_route -start_incremental

# leaves with an early sink, each padded with the cell that leaves the least
# summed miss, measured on the new cell's own delay in place
set count 0
set padded {}
foreach leaf $early {
  set arrivals [dict get $leaves $leaf]
  set base_miss [crx_miss $arrivals 0.0 $window_low $window_high]
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set name crx_clk_pad_eco_$count
  set pad [odb::dbInst_create $block [$db findMaster [lindex $tunable 0]] $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $input connect $pad_net

  set best ""
  set best_miss $base_miss
  foreach master_name $tunable {
    $pad swapMaster [$db findMaster $master_name]
    sta::find_timing_cmd 1
    set delay [expr {[crx_arrival [get_pins $leaf/A]] - [crx_arrival [get_pins $name/A]]}]
    set miss [crx_miss $arrivals $delay $window_low $window_high]
    if {$miss < $best_miss - 0.005} {
      set best $master_name
      set best_miss $miss
      set best_delay $delay
    }
  }
  if {$best eq ""} {
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    $input connect $net
    utl::warn FLW 984 [format "eco pad: %s, no delay cell helps (%.3f ns outside the window)" $leaf $base_miss]
    continue
  }
  $pad swapMaster [$db findMaster $best]
  lappend padded $pad $net $pad_net
  incr count
  set sorted [lsort -real $arrivals]
  utl::info FLW 985 [format "eco pad: %s, %d sinks at %.3f to %.3f ns, %s of %.3f ns ahead, %.3f to %.3f ns outside the window" \
    $leaf [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $best $best_delay $base_miss $best_miss]
}
utl::info FLW 986 "eco pad: $count clock leaves padded"

# the new cells are legalized with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $padded $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# the nets at each new cell are routed again
foreach {pad net pad_net} $padded {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $drc -verbose 1
check_placement

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)
