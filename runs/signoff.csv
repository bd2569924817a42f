name,figure,value
cmcu,bench_update_cycles,119
cmcu,cell_area_um2,1.32474e+06
cmcu,core_area_um2,3.66284e+06
cmcu,die_area_um2,3.78631e+06
cmcu,die_aspect,2
cmcu,excepted_endpoints,4736
cmcu,exceptions,14
cmcu,hold_slack_ns,0.035087
cmcu,max_delays_ns,8
cmcu,period_ns,8.146
cmcu,power_mw,61.4312
cmcu,setup_slack_ns,0.105248
cmcu,synth_cells,66721
cmcu,timed_endpoints,60917
cmcu,wire_length_um,4.42787e+06
