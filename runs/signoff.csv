name,figure,value
crx,bench_burst_cycles,138
crx,bench_cycles,618239
crx,bench_loop_cycles,321
crx,cell_area_um2,448614
crx,core_area_um2,6.31014e+06
crx,die_area_um2,6.42116e+06
crx,excepted_endpoints,418
crx,exceptions,29
crx,hold_slack_ns,0.0852
crx,max_delays_ns,89.063
crx,period_ns,13.021
crx,power_mw,37.1618
crx,setup_slack_ns,0.675866
crx,synth_cells,49196
crx,timed_endpoints,21198
crx,wire_length_um,1.88273e+06
