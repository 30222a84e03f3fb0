# Clock leaves that the ECO's swaps cannot bring into the insertion window
# take a delay cell ahead of their input, or lose the pad that stands there,
# and only the nets at that cell are routed again. Detailed routing moves the
# leaves by up to 0.2 ns against the global-route estimate that the balance
# reads (run 19: four leaves of clk_dsp at 3.199 to 3.24 ns on sign-off's
# extraction, run 22: seven combiner leaves at 3.82 to 3.87 ns), and a leaf
# without a delay cell of the ECO's footprint above it has nothing to swap.
# New cells come from that footprint, so that the ECO's next pass tunes them
# on a new extraction.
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
set late {}
dict for {leaf arrivals} $leaves {
  set sorted [lsort -real $arrivals]
  if {[lindex $sorted 0] < $window_low} {
    lappend early $leaf
  } elseif {[lindex $sorted end] > $window_high} {
    lappend late $leaf
  }
}
file mkdir $::env(ECO_REPORTS)
set drc $::env(ECO_REPORTS)/eco_pad_drc.rpt
# sinks far from their leaf (see below)
set far_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^crx_ct_.*_leaf_\d+$} [$inst getName]]} {
    continue
  }
  lassign [[$inst findITerm X] getAvgXY] ok lx ly
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master getType] eq "BLOCK" || [string match *diode* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok sx sy
    if {abs($sx - $lx) + abs($sy - $ly) > [ord::microns_to_dbu 300.0]} {
      incr far_sinks
    }
  }
}
if {![llength $early] && ![llength $late] && $far_sinks == 0} {
  utl::info FLW 986 "eco pad: 0 clock leaves padded, 0 pads taken out"
  close [open $drc w]
  write_db $::env(ECO_OUT)
  exit
}

# the router's incremental mode follows every change from here on
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
remove_fillers
global_route -start_incremental

# leaves with a late sink lose the pad right ahead of them where that
# leaves less summed miss, measured on the pad's own delay in place
set rerouted {}
set changed {}
set removed 0
foreach leaf $late {
  set arrivals [dict get $leaves $leaf]
  set base_miss [crx_miss $arrivals 0.0 $window_low $window_high]
  set input [[$block findInst $leaf] findITerm A]
  set pad_net [$input getNet]
  set pad ""
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq "" || ![string match crx_clk_pad_* [$pad getName]] || [llength [$pad_net getITerms]] != 2} {
    utl::warn FLW 987 [format "eco pad: %s, no pad of its own ahead (%.3f ns outside the window)" $leaf $base_miss]
    continue
  }
  set delay [expr {[crx_arrival [get_pins $leaf/A]] - [crx_arrival [get_pins [$pad getName]/A]]}]
  set miss [crx_miss $arrivals [expr {-$delay}] $window_low $window_high]
  if {$miss >= $base_miss - 0.005} {
    utl::warn FLW 987 [format "eco pad: %s, taking out %s does not help (%.3f ns outside the window)" $leaf [$pad getName] $base_miss]
    continue
  }
  set net [[$pad findITerm A] getNet]
  set master [[$pad getMaster] getName]
  set pad_name [$pad getName]
  set box [$pad getBBox]
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
  lappend rerouted $net
  incr removed
  set sorted [lsort -real $arrivals]
  utl::info FLW 988 [format "eco pad: %s, %d sinks at %.3f to %.3f ns, %s (%s) of %.3f ns taken out, %.3f to %.3f ns outside the window" \
    $leaf [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $pad_name $master $delay $base_miss $miss]
}

# A sink more than 300 um from its leaf moves to the nearest leaf of the
# same branch where that is less than half as far. Run 22's leaf_181 stood
# between its two sinks, 870 um apart, and gave them 160 ps of clock slew at
# the typical corner against sign-off's 150. A leaf left without a sink is
# taken out with its antenna diodes.
set far [ord::microns_to_dbu 300.0]
set branch_leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(crx_ct_.*)_leaf_\d+$} [$inst getName] -> branch]} {
    dict lappend branch_leaves $branch $inst
  }
}
set moved 0
set gone {}
dict for {branch group} $branch_leaves {
  foreach leaf $group {
    if {$leaf in $gone} {
      continue
    }
    lassign [[$leaf findITerm X] getAvgXY] ok lx ly
    set leaf_net [[$leaf findITerm X] getNet]
    foreach iterm [$leaf_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master getType] eq "BLOCK" || [string match *diode* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok sx sy
      set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
      if {$distance <= $far} {
        continue
      }
      set nearest ""
      foreach other $group {
        if {$other in $gone} {
          continue
        }
        lassign [[$other findITerm X] getAvgXY] ok ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other ne $leaf && $other_distance < $distance / 2 && ($nearest eq "" || $other_distance < $nearest_distance)} {
          set nearest $other
          set nearest_distance $other_distance
        }
      }
      if {$nearest eq ""} {
        utl::warn FLW 993 [format "eco pad: %s is %.0f um from %s, with no leaf of the branch nearer" \
          [[$iterm getInst] getName] [ord::dbu_to_microns $distance] [$leaf getName]]
        continue
      }
      set nearest_net [[$nearest findITerm X] getNet]
      $iterm disconnect
      $iterm connect $nearest_net
      lappend rerouted $leaf_net $nearest_net
      incr moved
      utl::info FLW 994 [format "eco pad: %s moves from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
        [$leaf getName] [ord::dbu_to_microns $distance] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    }
    set loads 0
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isOutputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads == 0} {
      set input_net [[$leaf findITerm A] getNet]
      set box [$leaf getBBox]
      lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach iterm [$leaf_net getITerms] {
        if {![$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      set leaf_name [$leaf getName]
      lappend gone $leaf
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $leaf_net
      set rerouted [lsearch -all -inline -not -exact $rerouted $leaf_net]
      lappend rerouted $input_net
      utl::info FLW 994 "eco pad: $leaf_name has no sink left and is taken out"
    }
  }
}

# leaves with an early sink, each padded with the cell that leaves the least
# summed miss, measured on the new cell's own delay in place
set count 0
set padded {}
foreach leaf $early {
  set arrivals [dict get $leaves $leaf]
  set base_miss [crx_miss $arrivals 0.0 $window_low $window_high]
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    continue
  }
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
  lappend padded $pad
  lappend rerouted $net
  incr count
  set sorted [lsort -real $arrivals]
  utl::info FLW 985 [format "eco pad: %s, %d sinks at %.3f to %.3f ns, %s of %.3f ns ahead, %.3f to %.3f ns outside the window" \
    $leaf [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $best $best_delay $base_miss $best_miss]
}
utl::info FLW 986 "eco pad: $count clock leaves padded, $removed pads taken out, $moved sinks moved to a nearer leaf"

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

# The nets whose pins changed are routed again, the new cells' own nets
# have no wiring yet. So are the nets of every cell beside a new or removed
# cell: on run 22 the router found no access point on such a cell's pin
# (DRT-1231) while its old wiring stood.
foreach pad $padded {
  set box [$pad getBBox]
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $changed {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 - $margin || [$box xMin] > $x1 + $margin || [$box yMax] < $y0 - $margin || [$box yMin] > $y1 + $margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend rerouted $net
      }
    }
    break
  }
}
set rerouted [lsort -unique $rerouted]
utl::info FLW 989 "eco pad: [llength $rerouted] nets routed again"
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router can find no access point on a pin of an untouched cell while the
# old wiring around it stands (DRT-1231, on run 22 at a flip-flop of the gap
# timer far from any changed cell). A trial route of the edited block in a
# session of its own names such pins, and the wiring of their cells' nets and
# of the cells beside them is taken out too, until the trial names none.
set probe_db $::env(ECO_REPORTS)/eco_pad_probe.odb
set probe_script $::env(ECO_REPORTS)/eco_pad_probe.tcl
set probe_log $::env(ECO_REPORTS)/eco_pad_probe.log
set script [open $probe_script w]
puts $script [list read_db $probe_db]
puts $script [list detailed_route -droute_end_iter 1 -output_drc $::env(ECO_REPORTS)/eco_pad_probe_drc.rpt -verbose 0]
close $script
for {set attempt 1} {1} {incr attempt} {
  write_db $probe_db
  catch {exec openroad -no_init -threads 8 -exit $probe_script > $probe_log 2>@1}
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [set log [open $probe_log]]]]
  close $log
  if {![llength $pins]} {
    break
  }
  if {$attempt > 4} {
    utl::error FLW 991 "eco pad: pins without access point after $attempt trial routes, see $probe_log"
  }
  set nets {}
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 992 "eco pad: no instance for pin $pin"
    }
    set box [$inst getBBox]
    set margin [ord::microns_to_dbu 5.0]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin ||
          [$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend nets $net
        }
      }
    }
    utl::info FLW 990 "eco pad: trial route $attempt, no access point on $pin"
  }
  utl::info FLW 990 "eco pad: trial route $attempt, [llength [lsort -unique $nets]] more nets routed again"
}
file delete $probe_db
detailed_route -output_drc $drc -verbose 1

# The rerouted nets get the flow's antenna repair after routing: on run 22 a
# reset net routed again here broke the met1 ratio (488 against 400) at a
# flip-flop's RESET_B, since detailed routing alone places no diode.
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
  detailed_route -output_drc $drc -verbose 1
}
if {[check_antennas]} {
  utl::error FLW 995 "eco pad: antenna violations left after repair"
}
check_placement

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)
