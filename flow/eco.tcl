# ECO on the routed block, from its extracted parasitics at the slow corner.
#
# Long nets that the flow's repair left over the slew or capacitance limit are
# repaired with a margin, SRAM inputs that check_antennas flags get a buffer
# right at the pin, only new and resized cells are legalized, and routing is
# incremental. Run 6 also padded early clock leaves here: the pads beside the
# leaves shorted with the clock nets above them and detailed routing stalled at
# 572 markers, so clock balance stays in the tree step of the flow.
# Environment: ECO_DB (6_final.odb), ECO_SPEF, ECO_OUT (6_1_fill.odb of a new
# variant), ECO_REPORTS, ECO_LOG (this session's log), CRX_VIEWS, CRX_FLOW_SDC.

set flow_dir [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

read_db $::env(ECO_DB)
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
set ::clock_tree_built 1
read_sdc $::env(CRX_FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal met1-met4
set_routing_layers -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -start_incremental

# An early branch of clk_dsp is padded at its root, one clkbuf_2 a step, as
# ECO_ROOT_PADS asks ("free 2" and so on): a few cells beside a root buffer or
# gate, where pads beside leaves shorted with the clock nets above them (run 6).
if {[info exists ::env(ECO_ROOT_PADS)] && $::env(ECO_ROOT_PADS) ne ""} {
  set ::crx_balance_procs_only 1
  source $flow_dir/clock_balance.tcl
  set ::crx_pad_count 90000
  foreach {branch count} $::env(ECO_ROOT_PADS) {
    switch $branch {
      free {
        set root ""
        foreach inst [$block getInsts] {
          if {[string match crx_ct_clk_dsp_free_root_* [$inst getName]]} {
            set root [$inst findITerm A]
          }
        }
      }
      dp { set root [[$block findInst u_clkrst.u_gate_dp.u_gate] findITerm CLK] }
      cmb { set root [[$block findInst u_clkrst.u_gate_cmb.u_gate] findITerm CLK] }
      bus { set root port }
      default { utl::error FLW 955 "eco: unknown clock branch $branch" }
    }
    if {$root eq ""} {
      utl::error FLW 956 "eco: no root for clock branch $branch"
    }
    for {set i 0} {$i < $count} {incr i} {
      if {$root eq "port"} {
        crx_pad_port clk_bus sky130_fd_sc_hd__clkbuf_2
      } else {
        crx_pad_pin $root sky130_fd_sc_hd__clkbuf_2
      }
    }
    utl::info FLW 957 "eco: clk_dsp.$branch padded at its root with $count clkbuf_2"
  }
}

# antennas that the flow's repair left (it adds no second diode to a net):
# a buffer right at the macro input cuts the long wire into it
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_before.log
set report [open $::env(ECO_REPORTS)/eco_antennas_before.log]
set net_name ""
set buffered 0
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net_name]} {
    continue
  }
  if {$net_name ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst_name pin_name master]} {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
      set iterm [$inst findITerm $pin_name]
      lassign [$iterm getAvgXY] ok px py
      set box [$inst getBBox]
      set margin [ord::microns_to_dbu 4.0]
      set moves [list [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $margin}] $py] \
        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $margin}] $py] \
        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance bx by
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [string map {[ \\[ ] \\]} $inst_name/$pin_name]] \
        -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
        -buffer_name crx_eco_antenna_$buffered -net_name crx_eco_antenna_net_$buffered
      incr buffered
    }
    set net_name ""
  }
}
close $report
utl::info FLW 951 "eco: $buffered SRAM inputs buffered against antenna violations"

# slew and capacitance with a margin for the difference between extractions,
# with the output loads that sign-off puts on the ports (10 fF)
set_load 0.010 [all_outputs]
repair_design -slew_margin 10 -cap_margin 10

# a clock net over the fanout limit, which repair_design leaves alone, hands
# the half of its sinks farther from its driver to a clkbuf_4 of their own
set max_fanout 20
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $max_fanout} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend far [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]]
  }
  set far [lrange [lsort -integer -decreasing -index 1 $far] 0 [expr {[llength $loads] / 2 - 1}]]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] ok x y
    incr sx $x
    incr sy $y
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $far]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins \
    -location [list [ord::dbu_to_microns [expr {$sx / $count}]] [ord::dbu_to_microns [expr {$sy / $count}]]] \
    -buffer_name crx_eco_fanout_[$net getName] -net_name crx_eco_fanout_net_[$net getName]
  utl::info FLW 958 "eco: [$net getName] drove [llength $loads] sinks, $count moved behind a clkbuf_4"
}


# only new and resized cells move
set new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict exists $masters $name]
      && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
  } elseif {[dict exists $before $name]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend new_insts $inst
  }
}
source $flow_dir/legalize_padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
utl::info FLW 950 "eco: [llength $new_insts] cells added or resized"

# nets whose pins changed lose their old wires
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
global_route -end_incremental

# wires of the given nets go, and global routing gives them new guides
proc crx_eco_reroute {nets reason} {
  global_route -start_incremental
  set destroyed 0
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  global_route -end_incremental
  utl::info FLW 952 "eco: wires of $destroyed nets removed ($reason)"
  return $destroyed
}

# The router can stop on a pin of an untouched net that lost its access point
# (DRT-1231), and it does not move untouched wires that short with new ones
# (run 11 stalled at 2,585 markers). Either way those nets are routed again.
proc crx_eco_route {} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 6} {incr attempt} {
    set report $::env(ECO_REPORTS)/eco_route_drc_$attempt.rpt
    if {[catch {detailed_route -droute_end_iter 20 -verbose 1 -output_drc $report} message]} {
      set log_text [read [open $::env(ECO_LOG)]]
      set nets {}
      foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      if {[crx_eco_reroute $nets "pins without access point"] == 0} {
        utl::error FLW 953 "eco: detailed routing failed: $message"
      }
      continue
    }
    set nets {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets [$block findNet $name]
      }
    }
    close $file
    set nets [lsort -unique $nets]
    if {[llength $nets] == 0} {
      return
    }
    crx_eco_reroute $nets "nets in markers"
  }
  utl::error FLW 954 "eco: detailed routing left markers after 6 attempts"
}
crx_eco_route
if {[check_antennas]} {
  repair_antennas
  crx_eco_route
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose
write_db $::env(ECO_OUT)
