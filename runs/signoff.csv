name,figure,value
paterna_rtu,bench_cycles,19001
paterna_rtu,bench_visits_per_cycle,1.991
paterna_rtu,cell_area_um2,4825.29
paterna_rtu,core_area_um2,207736
paterna_rtu,die_area_um2,211931
paterna_rtu,excepted_endpoints,654
paterna_rtu,exceptions,15
paterna_rtu,hold_slack_ns,0.018881
paterna_rtu,max_delays_ns,6.64286
paterna_rtu,period_ns,1.14286
paterna_rtu,power_mw,171.39
paterna_rtu,setup_slack_ns,0.052644
paterna_rtu,synth_cells,18052
paterna_rtu,timed_endpoints,34768
paterna_rtu,wire_length_um,1.14835e+06
rtu_slice,bench_cycles,19001
rtu_slice,bench_visits_per_cycle,1.991
rtu_slice,cell_area_um2,6054.52
rtu_slice,core_area_um2,20033.2
rtu_slice,die_area_um2,21285.2
rtu_slice,excepted_endpoints,0
rtu_slice,exceptions,2
rtu_slice,hold_slack_ns,0.008077
rtu_slice,period_ns,1.14286
rtu_slice,power_mw,37.6936
rtu_slice,setup_slack_ns,0.049325
rtu_slice,synth_cells,28693
rtu_slice,timed_endpoints,36455
rtu_slice,wire_length_um,380235
