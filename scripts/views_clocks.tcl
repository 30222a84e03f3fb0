set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_TIMING)

read_db $::env(VIEWS_DB)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(CRX_VIEWS)/$macro.lib
}
set ::clock_tree_built 1
read_sdc constraints/crx_$mode.sdc
read_spef $::env(VIEWS_SPEF)

# the pin through which a cell passes the clock, as scripts/clock_report.tcl traces it
proc clock_input {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate)} $name]} {
    return A
  }
  if {[regexp {__s?dlclkp} $name]} {
    return CLK
  }
  return ""
}

proc clock_port {net} {
  if {[info exists ::port_of($net)]} {
    return $::port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [clock_input $inst]
      if {$input ne ""} {
        set port [clock_port [[$inst findITerm $input] getNet]]
      }
    }
  }
  set ::port_of($net) $port
  return $port
}

# late arrival of the rising edge at every register and macro clock pin
sta::find_timing_cmd 1
set sinks [all_registers -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[string match clk* [get_property $pin name]]} {
        lappend sinks $pin
      }
    }
  }
}
set arrivals {}
foreach pin $sinks {
  set port [clock_port [[sta::sta_to_db_pin $pin] getNet]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$port eq "" || $path eq "NULL"} {
    error "no clock reaches [get_full_name $pin]"
  }
  dict lappend arrivals $port [expr {[$path arrival] * 1e9}]
}

set report [open $out/insertion_${mode}_$corner.txt w]
foreach clock [lsort [dict keys $arrivals]] {
  set values [lsort -real [dict get $arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%s %s %s %d %.3f %.3f %.3f %.3f" $mode $corner $clock [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [mean_clock_arrival $clock]]
}
close $report
