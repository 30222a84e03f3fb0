# the SRAMs' inputs carry an antenna gate area from their run-time LEF, and
# the margin leaves room for the difference between global and detailed wires
repair_antennas -iterations 5 -ratio_margin 30

# The diodes load nets that the flow's repair has already passed: in run 5 the
# global-route estimate after this hook read 1.47 ns at bank 1's csb0 and
# 1.10 ns at diodes, against 0.75. Repair again with the margins, then route
# what moved and look at the antennas once more.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_repair.rpt
repair_antennas -iterations 2 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
global_connect
