name,figure,value
crx,bench_burst_cycles,138
crx,bench_cycles,618239
crx,bench_loop_cycles,321
crx,cell_area_um2,401859
crx,core_area_um2,6.31014e+06
crx,die_area_um2,6.42116e+06
crx,excepted_endpoints,434
crx,exceptions,29
crx,hold_slack_ns,0.035674
crx,max_delays_ns,89.063
crx,period_ns,13.021
crx,power_mw,36.3067
crx,setup_slack_ns,0.727536
crx,synth_cells,49132
crx,timed_endpoints,20831
crx,wire_length_um,1.81632e+06
