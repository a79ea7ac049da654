name,figure,value
det_tile,bench_cycles_per_vector,24
det_tile,bench_workload_end_ns,14669.4
det_tile,bench_workload_start_ns,13258.2
det_tile,cell_area_um2,2336.91
det_tile,core_area_um2,3753.24
det_tile,die_area_um2,4023.61
det_tile,excepted_endpoints,0
det_tile,exceptions,2
det_tile,hold_slack_ns,0.010236
det_tile,period_ns,0.889
det_tile,power_mw,0.94923
det_tile,setup_slack_ns,0.037443
det_tile,synth_cells,16309
det_tile,timed_endpoints,8064
det_tile,wire_length_um,80262.8
farsund_det,bench_cycles_per_vector,24
farsund_det,bench_workload_end_ns,14669.4
farsund_det,bench_workload_start_ns,13258.2
farsund_det,cell_area_um2,4766.42
farsund_det,core_area_um2,40114.2
farsund_det,die_area_um2,121577
farsund_det,excepted_endpoints,1336
farsund_det,exceptions,18
farsund_det,hold_slack_ns,0.010167
farsund_det,max_delays_ns,10.889
farsund_det,period_ns,0.889
farsund_det,power_mw,141.723
farsund_det,setup_slack_ns,0.055995
farsund_det,synth_cells,15601
farsund_det,timed_endpoints,39010
farsund_det,wire_length_um,1.03599e+06
