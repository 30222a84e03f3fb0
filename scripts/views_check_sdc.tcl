read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_TOP)
link_design crx_top
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
puts "[llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs read"
