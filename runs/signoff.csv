name,figure,value
cfp,bench_pixels_per_cycle,1
cfp,cell_area_um2,421433
cfp,core_area_um2,3.03598e+06
cfp,die_area_um2,3.11136e+06
cfp,excepted_endpoints,1522
cfp,exceptions,14
cfp,hold_slack_ns,-5.95367
cfp,max_delays_ns,12.5
cfp,period_ns,12.5
cfp,power_mw,166.262
cfp,setup_slack_ns,-38.27
cfp,synth_cells,49796
cfp,timed_endpoints,21522
cfp,wire_length_um,3.6205e+06
