source [file join [file dirname [info script]] sram_buffers.tcl]

# setup repair at both corners before the tree, hold waits for real clocks
log_cmd repair_timing_helper -setup
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# cells from the resizer come without supply connections
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
