read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

# every supply pin on a net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 5} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  puts "FAIL supply_pins: $open_pins supply pins without a net"
  incr failures
} else {
  puts "PASS supply_pins: every supply pin is on a net"
}

# each supply net in one piece
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid_$net: $message"
    incr failures
  } else {
    puts "PASS grid_$net: connected"
  }
}

# macros inside the core and apart
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "PASS placement: legal"
}

if {$failures > 0} {
  exit 1
}
