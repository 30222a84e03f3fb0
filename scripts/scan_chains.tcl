read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# the next scan data pin or the scan output, searched through buffer trees and
# the delay cells of hold repair on the net
proc chain_step {start index} {
  set nets [list $start]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list port $net]
        }
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [[[$iterm getInst] findITerm Q] getNet]]
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {buf|dlygate|dlymetal} [$master getName]]} {
          lappend next_nets [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return [list end $start]
}

# chain lengths, traced from each scan input to its scan output
set out [open $::env(SCAN_LENGTHS) w]
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set reaches_port 0
  for {set step 0} {$step < 5000} {incr step} {
    lassign [chain_step $net $index] kind net
    if {$kind eq "port"} {
      set reaches_port 1
      break
    }
    if {$kind eq "end"} {
      break
    }
    incr length
  }
  if {!$reaches_port} {
    utl::error FLW 930 "chain $index does not end on scan_out\[$index\]"
  }
  puts $out "+length$index=$length"
}
close $out
