name,figure,value
cfp,bench_pixels_per_cycle,1
cfp,cell_area_um2,422092
cfp,core_area_um2,3.03598e+06
cfp,die_area_um2,3.11136e+06
cfp,excepted_endpoints,1554
cfp,exceptions,14
cfp,hold_slack_ns,-5.71651
cfp,max_delays_ns,12.5
cfp,period_ns,12.5
cfp,power_mw,166.563
cfp,setup_slack_ns,-45.7086
cfp,synth_cells,49796
cfp,timed_endpoints,21532
cfp,wire_length_um,3.59169e+06
