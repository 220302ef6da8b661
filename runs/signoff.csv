name,figure,value
cfp,bench_pixels_per_cycle,1
cfp,cell_area_um2,465757
cfp,core_area_um2,3.65862e+06
cfp,die_area_um2,3.74133e+06
cfp,excepted_endpoints,1358
cfp,exceptions,14
cfp,hold_slack_ns,0.020999
cfp,max_delays_ns,12.5
cfp,period_ns,12.5
cfp,power_mw,167.32
cfp,setup_slack_ns,0.023594
cfp,synth_cells,50283
cfp,timed_endpoints,21903
cfp,wire_length_um,2.46631e+06
