name,figure,value
rtu_slice,bench_cycles,19034
rtu_slice,bench_visits_per_cycle,1.992
rtu_slice,cell_area_um2,5958.34
rtu_slice,core_area_um2,19335.3
rtu_slice,die_area_um2,20566.3
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.008271
rtu_slice,period_ns,1.14286
rtu_slice,power_mw,37.3953
rtu_slice,setup_slack_ns,0.053015
rtu_slice,synth_cells,28144
rtu_slice,timed_endpoints,36455
rtu_slice,wire_length_um,377899
