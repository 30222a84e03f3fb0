read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# bit 2 of the FFT's block timer, whatever suffix synthesis gave it
set flop NULL
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_fft.count\[2\]*} $name] && [$inst findITerm SCD] ne "NULL"} {
    set flop $inst
    break
  }
}
if {$flop eq "NULL"} {
  utl::error FLW 941 "no scan flip-flop for u_fft.count\[2\]"
}

# its scan enable on a tie cell instead of scan_en, so in shift it loads the timer's next state
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] fault_scan_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block fault_scan_low]
[$tie findITerm LO] connect $low
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan enable of [$flop getName] tied low"

write_db $::env(FAULT_DB)
