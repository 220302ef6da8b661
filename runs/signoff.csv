name,figure,value
cfp,bench_pixels_per_cycle,1
cfp,cell_area_um2,466984
cfp,core_area_um2,3.65862e+06
cfp,die_area_um2,3.74133e+06
cfp,excepted_endpoints,1328
cfp,exceptions,14
cfp,hold_slack_ns,0.020085
cfp,max_delays_ns,12.5
cfp,period_ns,12.5
cfp,power_mw,167.081
cfp,setup_slack_ns,0.208814
cfp,synth_cells,50568
cfp,timed_endpoints,21942
cfp,wire_length_um,2.43857e+06
