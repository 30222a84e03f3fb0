proc fail_now {message} {
  puts "CROSSING ERROR: $message"
  exit 1
}

foreach name {CROSSING_DB CROSSING_SPEF CROSSING_CORNER CRX_VIEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set corner $::env(CROSSING_CORNER)
set sdc constraints/crx_func.sdc
foreach file [list $::env(CROSSING_DB) $::env(CROSSING_SPEF) $sdc] {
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

read_db $::env(CROSSING_DB)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(CROSSING_SPEF)

# worst register-to-register path each way between the related clocks; the
# hold slack is how far the capturing clock's pin may lag the launching one's
puts [format "corner %s, spef %s" $corner $::env(CROSSING_SPEF)]
puts [format "%-18s %10s %10s  %s" path setup_ns hold_ns "hold endpoint"]
foreach {from to} {clk_bus clk_dsp clk_dsp clk_bus} {
  set slacks {}
  set endpoint ""
  foreach kind {max min} {
    set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] \
      -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
      fail_now "no $kind path from $from to $to"
    }
    set path [lindex $paths 0]
    lappend slacks [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  puts [format "%-18s %10.3f %10.3f  %s" "$from -> $to" {*}$slacks $endpoint]
}
exit 0
