proc fail_now {message} {
  puts "INTERFACE ERROR: $message"
  exit 1
}

foreach name {INTERFACE_DB INTERFACE_SPEF INTERFACE_MODE INTERFACE_CORNER CRX_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set mode $::env(INTERFACE_MODE)
set corner $::env(INTERFACE_CORNER)
set sdc constraints/crx_$mode.sdc
foreach file [list $::env(INTERFACE_DB) $::env(INTERFACE_SPEF) $sdc] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}

# libraries of the corner
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $corner {
  slow { set libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib] }
  fast { set libs [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib] }
  default { fail_now "unknown corner $corner" }
}
lappend libs $::env(CRX_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib $::env(CRX_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
foreach lib $libs {
  read_liberty $lib
}

read_db $::env(INTERFACE_DB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(INTERFACE_SPEF)

# one path comes back for each path group, so take the least slack of them
proc worst {kind args} {
  set result [list "-" ""]
  set least {}
  foreach path [find_timing_paths {*}$args -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set result [list [format %.3f $slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $result
}

puts [format "mode %s corner %s, spef %s" $mode $corner $::env(INTERFACE_SPEF)]

# port groups
set inputs {
  front_end {rx_i* rx_q* rx_valid rx_sof}
  dec_ready {dec_ready}
  host_in {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
  scan_in {scan_in*}
  resets {rst_dsp_n rst_bus_n rst_rx_n rst_slp_n}
  pm_requests {pm_stop_req pm_wake_req}
}
set outputs {
  decoder {dec_data* dec_valid dec_last dec_exp*}
  host_out {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
  scan_out {scan_out*}
  pm_outputs {pm_stop_ack pm_wake_ack pm_alarm}
}
puts [format "%-12s %10s %10s  %s" ports setup_ns hold_ns "setup endpoint"]
dict for {group patterns} $inputs {
  set ports [get_ports $patterns]
  lassign [worst max -from $ports] setup endpoint
  lassign [worst min -from $ports] hold
  puts [format "%-12s %10s %10s  %s" $group $setup $hold $endpoint]
}
dict for {group patterns} $outputs {
  set ports [get_ports $patterns]
  lassign [worst max -to $ports] setup endpoint
  lassign [worst min -to $ports] hold
  puts [format "%-12s %10s %10s  %s" $group $setup $hold $endpoint]
}

# related clocks: the hold slack is how far the capturing clock's pin may lag the launching one's
if {$mode eq "func"} {
  puts [format "%-18s %10s %10s  %s" clocks setup_ns hold_ns "hold endpoint"]
  foreach {from to} {clk_bus clk_dsp clk_dsp clk_bus} {
    set launch [all_registers -clock $from -clock_pins]
    lassign [worst max -from $launch -to [get_clocks $to]] setup
    lassign [worst min -from $launch -to [get_clocks $to]] hold endpoint
    if {$setup eq "-" || $hold eq "-"} {
      fail_now "no path from $from to $to"
    }
    puts [format "%-18s %10s %10s  %s" "$from -> $to" $setup $hold $endpoint]
  }
}
exit 0
