set block [ord::get_db_block]

# chains by clock, five on clk_dsp
set chain_plan {
  clk_dsp {0 1 2 3 4}
  clk_bus {5}
  rx_clk {6}
  clk_slp {7}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# stitching goes by location, so give the cells a first placement
set unplaced 0
foreach inst $scan_flops {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# clock source of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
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
    set master_name [[$inst getMaster] getName]
    if {[string match *dlclkp* $master_name]} {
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
      return [list [$inst getName] $inverted]
    }
    if {[string match *inv* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

set groups {}
foreach inst $scan_flops {
  lassign [clock_root [$inst findITerm CLK]] root inverted
  if {[string match *df*n_* [[$inst getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  }
  if {$inverted || ![dict exists $chain_plan $root]} {
    utl::error FLW 906 "[$inst getName]: clock $root (inverted $inverted) has no chain"
  }
  dict lappend groups $root $inst
}

# serpentine order over bands 50 um high
proc order_by_location {insts} {
  set band_height [ord::microns_to_dbu 50]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# a chain must not end on a synchronizer's first stage or on a port's own net
proc can_end_chain {inst} {
  if {[string match {*.stage1$*} [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc stitch {chain index} {
  set block [ord::get_db_block]

  set end [expr {[llength $chain] - 1}]
  while {$end >= 0 && ![can_end_chain [lindex $chain $end]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 909 "scan chain $index has no flip-flop that can end it"
  }
  set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $net
    set net [output_net $inst]
  }

  # the port was tied low until now
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used && [string match *conb* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 907 "scan chain $index: [llength $chain] flip-flops, ends at [[lindex $chain end] getName]"
}

dict for {root indices} $chain_plan {
  if {![dict exists $groups $root]} {
    utl::error FLW 908 "no flip-flops on $root"
  }
  set ordered [order_by_location [dict get $groups $root]]
  set count [llength $indices]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set next [expr {($part + 1) * $total / $count}]
    stitch [lrange $ordered $first [expr {$next - 1}]] [lindex $indices $part]
  }
}
