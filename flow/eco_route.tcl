# Routing ECO on the finished block: the nets of the router's last markers are
# routed again, with diodes where they break the antenna rules.
#
# Run 15 ended detailed routing with four met1 shorts against VSS on two nets
# from input buffers in the south row. The edge strips of flow/grt_pre.tcl
# stop 0.9 um short of the core's edge, and the core's outer met1 rail covers
# only 0.24 um of that gap, so 0.66 um of met1 was left below the rail. The
# router ran both nets there and could not leave it without crossing the rail.
# That gap is obstructed on met1 along every level edge here before the nets
# are routed again.
# Environment: ECO_DB (6_final.odb), ECO_DRC (the router's last report),
# ECO_LOG (this session's log),
# ECO_OUT (6_1_fill.odb of the ECO variant), ECO_REPORTS, CRX_DIE_AREA,
# CRX_CORE_AREA.

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# met1 gap between each level edge strip and the core's outer rail
set die [lmap value $::env(CRX_DIE_AREA) {ord::microns_to_dbu $value}]
set core [lmap value $::env(CRX_CORE_AREA) {ord::microns_to_dbu $value}]
set strip_gap [ord::microns_to_dbu 0.9]
set rail_half [ord::microns_to_dbu 0.24]
set count [expr {[llength $die] / 2}]
for {set i 0} {$i < $count} {incr i} {
  set j [expr {($i + 1) % $count}]
  lassign [lrange $die [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
  lassign [lrange $die [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
  set cy [lindex $core [expr {2 * $i + 1}]]
  if {$y0 != $y1} {
    continue
  }
  if {$cy > $y0} {
    set low [expr {$cy - $strip_gap}]
    set high [expr {$cy - $rail_half}]
  } else {
    set low [expr {$cy + $rail_half}]
    set high [expr {$cy + $strip_gap}]
  }
  odb::dbObstruction_create $block [$tech findLayer met1] [expr {min($x0, $x1)}] $low [expr {max($x0, $x1)}] $high
  utl::info FLW 970 "route eco: met1 obstructed in [ord::dbu_to_microns [expr {min($x0, $x1)}]] [ord::dbu_to_microns $low] [ord::dbu_to_microns [expr {max($x0, $x1)}]] [ord::dbu_to_microns $high]"
}

# signal nets named in the router's markers
if {![file readable $::env(ECO_DRC)]} {
  utl::error FLW 971 "route eco: cannot read $::env(ECO_DRC)"
}
set nets [dict create]
set report [open $::env(ECO_DRC)]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 972 "route eco: net $name of the report is not in the block"
      }
      if {![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
}
close $report
utl::info FLW 973 "route eco: [dict size $nets] nets to route again: [dict keys $nets]"

# The flow routes before the filler cells go in, and with them in place pin
# access failed at untouched flip-flops (DRT-1231), so they are taken out
# for the routing and put back after it, as the flow puts them.
if {[dict size $nets]} {
  remove_fillers
  set_routing_layers -signal met1-met4
  set_routing_layers -clock met3-met4
  set_global_routing_layer_adjustment met1-met4 0.2
  global_route -start_incremental
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # Routing stops with DRT-1231 where an untouched pin keeps no access point
  # beside the wires already in place (run 15: a reset pin in the rotator).
  # That pin's net is routed again too, and routing starts over.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    # the error result holds only the message id, and the pin is named in the log
    set log_text ""
    if {[info exists ::env(ECO_LOG)] && [file readable $::env(ECO_LOG)]} {
      set log_file [open $::env(ECO_LOG)]
      set log_text [read $log_file]
      close $log_file
    }
    set found [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $log_text]
    if {$attempt >= 8 || [llength $found] < 3} {
      utl::error FLW 975 "route eco: detailed routing failed: $message"
    }
    lassign [lrange $found end-2 end] -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "route eco: instance $inst_name of DRT-1231 not found"
    }
    set net [[$inst findITerm $pin_name] getNet]
    utl::info FLW 977 "route eco: attempt $attempt stopped at $inst_name/$pin_name, net [$net getName] routed again"
    global_route -start_incremental
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    global_route -end_incremental
  }
  # Rerouted nets can break the antenna rules again (run 15's ECO: 27 nets
  # at sign-off), so diodes are repaired and the block routed again, in the
  # flow's own rounds (its detail_route step, MAX_REPAIR_ANTENNAS_ITER_DRT).
  for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas]
    utl::info FLW 978 "route eco: antenna round $round, $violations nets in violation"
    if {$violations == 0} {
      break
    }
    repair_antennas
    if {[catch {detailed_route -output_drc $::env(ECO_REPORTS)/5_route_drc_eco.rpt -droute_end_iter 64 -verbose 1} message]} {
      utl::error FLW 979 "route eco: detailed routing after antenna repair failed: $message"
    }
  }
  set markers 0
  set drc [open $::env(ECO_REPORTS)/5_route_drc_eco.rpt]
  while {[gets $drc line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $drc
  utl::info FLW 974 "route eco: $markers markers after routing"
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  check_placement
  global_connect
}

write_db $::env(ECO_OUT)
