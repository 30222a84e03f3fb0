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

write_timing_model -library_name crx_$corner -cell_name crx $::env(VIEWS_LIB).tmp

# the timing groups of a pin come out in no fixed order, so they are sorted by related pin and type
set input [open $::env(VIEWS_LIB).tmp]
set lines [split [read -nonewline $input] \n]
close $input
set output [open $::env(VIEWS_LIB) w]
puts $output "/* crx timing model at $corner, written by scripts/views_model.tcl from 6_final.odb of flow variant $::env(VIEWS_VARIANT) */"
set groups {}
set group {}
foreach line $lines {
  if {$group ne ""} {
    lappend group $line
    if {$line eq "      \}"} {
      regexp {related_pin : "([^"]*)"} [join $group \n] -> related
      regexp {timing_type : (\S+);} [join $group \n] -> type
      lappend groups [list "$related $type" [join $group \n]]
      set group {}
    }
    continue
  }
  if {$line eq "      timing() \{"} {
    set related ""
    set type ""
    set group [list $line]
    continue
  }
  foreach sorted [lsort $groups] {
    puts $output [lindex $sorted 1]
  }
  set groups {}
  puts $output $line
}
close $output
file delete $::env(VIEWS_LIB).tmp

source scripts/views_port_slack.tcl
port_slack $out/block_slack_$corner.tsv

# write_timing_model leaves the derates out, so the model is compared with the block timed without them
unset_timing_derate
port_slack $out/block_nominal_slack_$corner.tsv
