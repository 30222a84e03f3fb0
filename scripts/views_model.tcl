set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_TIMING)

read_db $::env(VIEWS_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(CRX_VIEWS)/$macro.lib
}
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# block timed through each port, then without the derates, which write_timing_model leaves out
source scripts/views_port_slack.tcl
port_slack $out/block_slack_${mode}_$corner.tsv
unset_timing_derate
port_slack $out/block_nominal_slack_${mode}_$corner.tsv

# earliest and latest arrival at every output from each clock edge, in rows of port, clock port,
# clock edge, external load in pF and the rise and fall arrivals
set clock_ports {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] source pins"
  }
  dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
}

proc output_arrivals {channel} {
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    set object [get_ports $port]
    set load [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) * 1e12}]
    sta::redirect_string_begin
    report_arrival -digits 5 $object
    set lines [split [string trim [sta::redirect_string_end]] \n]
    foreach line [lsearch -all -inline -not -exact $lines ""] {
      if {![regexp {^\((\S+) ([\^v])\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
        error "cannot read the arrival at $port: $line"
      }
      set edge [expr {$edge eq "^" ? "rise" : "fall"}]
      puts $channel [join [list $port [dict get $::clock_ports $clock] $edge [format %.5f $load] $rise_min $rise_max $fall_min $fall_max] \t]
    }
  }
}

# ports bounded by set_max_delay -ignore_clock_latency, in rows of port, clock port, clock edge,
# check, port edge and the delay that the bound covers: data arrival and setup or recovery margin
# at an input, data arrival at an output. write_timing_model counts the clock insertion into
# these arcs, and scripts/views_liberty.py takes it out again
proc bounded_paths {channel} {
  foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    bounded_rows $channel $port setup from to
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
    bounded_rows $channel $port latest to from
  }
}

proc bounded_rows {channel port check port_side clock_side} {
  set object [get_ports $port]
  set worst [lindex [find_timing_paths -$port_side $object -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq "" || ![$worst is_path_delay]} {
    return
  }
  foreach clock [all_clocks] {
    foreach clock_edge {rise fall} {
      foreach port_edge {rise fall} {
        set path [lindex [find_timing_paths -${port_edge}_$port_side $object -${clock_edge}_$clock_side $clock \
          -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
          continue
        }
        if {![$path is_path_delay]} {
          error "$port is bounded by a path delay to some clocks and timed against [get_name $clock]"
        }
        set delay [$path data_arrival_time]
        if {$check eq "setup"} {
          set delay [expr {$delay + [$path margin]}]
        }
        puts $channel [join [list $port [dict get $::clock_ports [get_name $clock]] $clock_edge $check $port_edge \
          [format %.5f [expr {$delay * 1e9}]]] \t]
      }
    }
  }
}

# write_timing_model times the outputs without their loads. Parasitics keep the pin loads that
# they were reduced with until the SPEF is read again, so the SPEF is read again after each change
# of the loads
set arrivals [open $out/arrivals_${mode}_$corner.tsv w]
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)
output_arrivals $arrivals
set bounds [open $out/bounds_${mode}_$corner.tsv w]
bounded_paths $bounds
close $bounds
write_timing_model -library_name crx_$corner -cell_name crx $out/model_${mode}_$corner.lib

# the same arrivals under a heavier load, to which the model's load tables are fitted
set_load $::env(VIEWS_FIT_LOAD) [all_outputs]
read_spef $::env(VIEWS_SPEF)
output_arrivals $arrivals
close $arrivals
