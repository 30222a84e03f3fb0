# the SRAMs' inputs carry an antenna gate area from their run-time LEF, and
# the margin leaves room for the difference between global and detailed wires
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
check_placement -verbose
global_connect
