name,figure,value
qm_slice,bench_deq_cells_per_kcycle,16000
qm_slice,bench_deq_latency_cycles,6
qm_slice,bench_enq_cells_per_kcycle,16000
qm_slice,bench_enq_latency_cycles,8
qm_slice,cell_area_um2,4653.98
qm_slice,core_area_um2,10889.5
qm_slice,die_area_um2,11173.5
qm_slice,excepted_endpoints,524
qm_slice,exceptions,9
qm_slice,hold_slack_ns,0.004496
qm_slice,max_delays_ns,11.25
qm_slice,period_ns,1.25
qm_slice,power_mw,38.5592
qm_slice,setup_slack_ns,0.005425
qm_slice,synth_cells,33847
qm_slice,timed_endpoints,19875
qm_slice,wire_length_um,202041
qm_slice_eco,bench_deq_cells_per_kcycle,16000
qm_slice_eco,bench_deq_latency_cycles,6
qm_slice_eco,bench_enq_cells_per_kcycle,16000
qm_slice_eco,bench_enq_latency_cycles,8
qm_slice_eco,cell_area_um2,4662.42
qm_slice_eco,core_area_um2,10889.5
qm_slice_eco,die_area_um2,11173.5
qm_slice_eco,excepted_endpoints,540
qm_slice_eco,exceptions,9
qm_slice_eco,hold_slack_ns,0.004497
qm_slice_eco,max_delays_ns,11.25
qm_slice_eco,period_ns,1.25
qm_slice_eco,power_mw,38.5683
qm_slice_eco,setup_slack_ns,0.005321
qm_slice_eco,synth_cells,33861
qm_slice_eco,timed_endpoints,19915
qm_slice_eco,wire_length_um,202471
qm_top,bench_deq_cells_per_kcycle,16000
qm_top,bench_deq_latency_cycles,6
qm_top,bench_enq_cells_per_kcycle,16000
qm_top,bench_enq_latency_cycles,8
qm_top,cell_area_um2,2593.18
qm_top,core_area_um2,128489
qm_top,die_area_um2,129314
qm_top,excepted_endpoints,180
qm_top,exceptions,17
qm_top,hold_slack_ns,0.004556
qm_top,max_delays_ns,11.25
qm_top,period_ns,1.25
qm_top,power_mw,313.884
qm_top,setup_slack_ns,0.052102
qm_top,synth_cells,16258
qm_top,timed_endpoints,12306
qm_top,wire_length_um,279554
qm_top_eco,bench_deq_cells_per_kcycle,16000
qm_top_eco,bench_deq_latency_cycles,6
qm_top_eco,bench_enq_cells_per_kcycle,16000
qm_top_eco,bench_enq_latency_cycles,8
qm_top_eco,cell_area_um2,2593.18
qm_top_eco,core_area_um2,128489
qm_top_eco,die_area_um2,129314
qm_top_eco,excepted_endpoints,180
qm_top_eco,exceptions,17
qm_top_eco,hold_slack_ns,0.004556
qm_top_eco,max_delays_ns,11.25
qm_top_eco,period_ns,1.25
qm_top_eco,power_mw,313.956
qm_top_eco,setup_slack_ns,0.052102
qm_top_eco,synth_cells,16258
qm_top_eco,timed_endpoints,12306
qm_top_eco,wire_length_um,279554
