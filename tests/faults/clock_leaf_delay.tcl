read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# first leaf buffer of the clk_dsp datapath tree
set leaf NULL
foreach inst [$block getInsts] {
  if {[string match crx_ct_clk_dsp_dp_leaf_* [$inst getName]]} {
    set leaf $inst
    break
  }
}
if {$leaf eq "NULL"} {
  utl::error FLW 940 "no leaf buffer of the clk_dsp datapath tree"
}

# four delay cells in series ahead of it, over a nanosecond even at ff
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set input [$leaf findITerm A]
lassign [$leaf getLocation] x y
for {set i 0} {$i < 4} {incr i} {
  set net [$input getNet]
  set delay [odb::dbInst_create $block $master fault_clock_delay_$i]
  set delay_net [odb::dbNet_create $block fault_clock_delay_net_$i]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delay_net
  $input connect $delay_net
}
puts "four delay cells in front of [$leaf getName]"

write_db $::env(FAULT_DB)
