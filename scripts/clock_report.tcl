# Clock insertion delay, skew and clock-path slew of the final layout, for one
# mode, one corner and one extraction a session.
#
# Environment:
#   CLOCK_DB          final database (6_final.odb)
#   CLOCK_EXTRACTION  flow (CLOCK_SPEF, the flow's own extraction) or signoff
#                     (extracted here with the kit's maximum rules at slow and
#                     minimum rules at fast, and sign-off's cut resistances)
#   CLOCK_SPEF        the flow's parasitics
#   CLOCK_MODE        func or shift (constraints/crx_MODE.sdc)
#   CLOCK_CORNER      slow or fast
#
# Every register and macro clock pin is traced up through buffers, inverters
# and clock gates to its clock port, which names its domain. Insertion is the
# physical delay, without the constraints' derates, which are printed beside.
# Checked:
#   - skew (latest less earliest arrival) within each domain at most 0.6 ns
#   - func at slow on sign-off's extraction: every clk_dsp and clk_bus sink at
#     3.5 +/- 0.3 ns with 50 ps to spare at each bound
#   - slew at every pin of the clock network at most the SDC's max transition
# Prints one line a domain and CLOCK PASS or CLOCK FAIL; exits 1 on a fail and
# on anything it cannot read.

proc fail_now {message} {
  puts "CLOCK ERROR: $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_MODE CLOCK_CORNER CLOCK_EXTRACTION} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_now "$name is not set"
  }
}
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set extraction $::env(CLOCK_EXTRACTION)
set sdc constraints/crx_$mode.sdc
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch $extraction {
  flow { set parasitics $::env(CLOCK_SPEF) }
  signoff { set parasitics $rules_dir/rules.openrcx.sky130A.[expr {$corner eq "slow" ? "max" : "min"}].calibre }
  default { fail_now "unknown extraction $extraction" }
}
foreach file [list $::env(CLOCK_DB) $parasitics $sdc] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views $::env(CRX_VIEWS)
switch $corner {
  slow { set libs [list $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib] }
  fast { set libs [list $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib] }
  default { fail_now "unknown corner $corner" }
}
lappend libs $views/sky130_sram_2kbyte_1rw1r_32x512_8.lib $views/sky130_sram_1kbyte_1rw1r_32x256_8.lib

read_db $::env(CLOCK_DB)
if {$extraction eq "signoff"} {
  foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $parasitics
  if {![info exists ::env(CLOCK_OUT)] || ![file isdirectory $::env(CLOCK_OUT)]} {
    fail_now "CLOCK_OUT is not a folder"
  }
  set parasitics $::env(CLOCK_OUT)/$corner.spef
  write_spef $parasitics
}
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

set sdc_text [read [open $sdc]]
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> max_slew]} {
  fail_now "no design-wide set_max_transition in $sdc"
}

set block [ord::get_db_block]

# the input pin through which a cell passes the clock, or "" for a sink or other logic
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

# port that drives a net through the clock network, and the pins on the way
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root [list "" {}]
  foreach bterm [$net getBTerms] {
    set root [list [$bterm getName] {}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input eq ""} {
      set root [list "logic:[$inst getName]" {}]
    } else {
      set in_iterm [$inst findITerm $input]
      lassign [clock_root [$in_iterm getNet]] port pins
      set root [list $port [concat $pins [list "[$inst getName]/$input" "[$inst getName]/[[$iterm getMTerm] getName]"]]]
    }
  }
  set ::root_of($net) $root
  return $root
}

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
if {[llength $sinks] < 1000} {
  fail_now "only [llength $sinks] clock sinks found"
}

set failures 0
set network_pins [dict create]
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [clock_root [$iterm getNet]] port pins
  if {$port eq "" || [string match logic:* $port]} {
    puts "CLOCK FAIL: [get_full_name $pin] is not reached from a clock port ($port)"
    incr failures
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    puts "CLOCK FAIL: no clock arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  dict lappend derated $port [expr {[$path arrival] * 1e9}]
  dict lappend sink_pins $port $pin
  dict set network_pins [get_full_name $pin] $pin
  foreach name $pins {
    if {![dict exists $network_pins $name]} {
      set found [get_pins [string map {[ \\[ ] \\]} $name]]
      if {[llength $found] != 1} {
        fail_now "clock pin $name not found"
      }
      dict set network_pins $name $found
    }
  }
}

# the physical delay, without the derates
unset_timing_derate
sta::find_timing_cmd 1
set arrivals [dict create]
dict for {port pins} $sink_pins {
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      fail_now "no clock arrival at [get_full_name $pin] without the derates"
    }
    dict lappend arrivals $port [expr {[$path arrival] * 1e9}]
  }
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

puts [format "mode %s corner %s, %s extraction (%s)" $mode $corner $extraction $parasitics]
puts [format "%-8s %6s %8s %8s %8s %8s   %s" domain sinks min_ns mean_ns max_ns skew_ns "with the derates: min max"]
dict for {port values} $arrivals {
  lassign [stats $values] count low mean high
  lassign [stats [dict get $derated $port]] count derated_low derated_mean derated_high
  puts [format "%-8s %6d %8.3f %8.3f %8.3f %8.3f   %.3f %.3f" $port $count $low $mean $high [expr {$high - $low}] $derated_low $derated_high]
  if {$high - $low > 0.6} {
    puts [format "CLOCK FAIL: %s skew %.3f ns over 0.6" $port [expr {$high - $low}]]
    incr failures
  }
  if {$extraction eq "signoff" && $mode eq "func" && $corner eq "slow" && $port in {clk_dsp clk_bus}
      && ($low < 3.25 || $high > 3.75)} {
    puts [format "CLOCK FAIL: %s insertion %.3f to %.3f ns outside 3.25 to 3.75 (3.5 +/- 0.3 with 50 ps to spare)" $port $low $high]
    incr failures
  }
}
foreach port {clk_dsp clk_bus rx_clk clk_slp} {
  if {![dict exists $arrivals $port]} {
    puts "CLOCK FAIL: no sink of $port"
    incr failures
  }
}

set worst_slew 0.0
set worst_pin ""
dict for {name pin} $network_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
}
puts [format "clock network: %d pins, worst slew %.3f ns at %s (limit %s)" [dict size $network_pins] $worst_slew $worst_pin $max_slew]
if {$worst_slew > $max_slew} {
  puts "CLOCK FAIL: clock slew over the SDC's max transition"
  incr failures
}

if {$failures} {
  puts "CLOCK FAIL ($failures)"
  exit 1
}
puts "CLOCK PASS"
exit 0
