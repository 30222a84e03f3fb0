# Recovery and removal slack of the clk_dsp reset, and the delay of its tree
# from the synchronizer to the farthest flip-flop, on the final layout.
# Environment: RESET_DB, RESET_SPEF, RESET_CORNER (slow or fast), CRX_VIEWS.
# Prints one line per figure; exits 1 on anything it cannot read.

proc fail_now {message} {
  puts "RESET REPORT ERROR: $message"
  exit 1
}

foreach name {RESET_DB RESET_SPEF RESET_CORNER CRX_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch $::env(RESET_CORNER) {
  slow { set lib $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
  fast { set lib $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
  default { fail_now "unknown corner $::env(RESET_CORNER)" }
}
foreach file [list $::env(RESET_DB) $::env(RESET_SPEF) $lib] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}

read_db $::env(RESET_DB)
read_liberty $lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_liberty $::env(CRX_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib
set ::clock_tree_built 1
read_sdc constraints/crx_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESET_SPEF)

# the synchronized clk_dsp reset leaves the synchronizer's second stage
set source [get_pins -quiet {u_clkrst.u_rst_dsp.stage2$_DFF_PN0_/Q}]
if {[llength $source] != 1} {
  fail_now "no output pin of the clk_dsp reset synchronizer"
}
set source_arrival [get_property $source arrival_max_rise]

# every asynchronous reset pin in the tree of that output, at the release
set latest 0.0
set latest_pin ""
set count 0
foreach pin [get_fanout -from $source -endpoints_only] {
  if {[get_property $pin name] ne "RESET_B"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    continue
  }
  incr count
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  fail_now "no reset pin with an arrival"
}
puts [format "reset tree: %d reset pins timed, latest %s at %.3f ns, %.3f ns after the synchronizer's output" \
  $count $latest_pin $latest [expr {$latest - $source_arrival}]]

foreach kind {max min} label {recovery removal} {
  set paths [find_timing_paths -from [get_cells {u_clkrst.u_rst_dsp.stage2$_DFF_PN0_}] -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail_now "no $label path"
  }
  set path [lindex $paths 0]
  puts [format "%s: worst slack %.3f ns at %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
