read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set gate [$block findInst u_clkrst.u_gate_root.u_gate]
if {$gate eq "NULL"} {
  utl::error FLW 942 "no root clock gate u_clkrst.u_gate_root.u_gate"
}
[$gate findITerm VPWR] disconnect
puts "VPWR of [$gate getName] left open"

write_db $::env(FAULT_DB)
