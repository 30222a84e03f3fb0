name,figure,value
crx,bench_burst_cycles,138
crx,bench_cycles,618239
crx,bench_loop_cycles,321
crx,cell_area_um2,451880
crx,core_area_um2,6.31014e+06
crx,die_area_um2,6.42116e+06
crx,excepted_endpoints,386
crx,exceptions,29
crx,hold_slack_ns,0.078931
crx,max_delays_ns,89.063
crx,period_ns,13.021
crx,power_mw,37.5479
crx,setup_slack_ns,0.406137
crx,synth_cells,49196
crx,timed_endpoints,21182
crx,wire_length_um,1.89976e+06
