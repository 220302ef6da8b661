name,figure,value
cfp,bench_pixels_per_cycle,1
cfp,cell_area_um2,465092
cfp,core_area_um2,3.65862e+06
cfp,die_area_um2,3.74133e+06
cfp,excepted_endpoints,1366
cfp,exceptions,14
cfp,hold_slack_ns,0.022269
cfp,max_delays_ns,12.5
cfp,period_ns,12.5
cfp,power_mw,166.8
cfp,setup_slack_ns,0.179284
cfp,synth_cells,50565
cfp,timed_endpoints,21907
cfp,wire_length_um,2.47005e+06
