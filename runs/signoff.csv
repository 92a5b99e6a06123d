name,figure,value
ahq_slice,bench_cycles,21397
ahq_slice,bench_dispatch_rate,987
ahq_slice,bench_ingress_rate,1910
ahq_slice,bench_result_rate,1995
ahq_slice,cell_area_um2,4667.82
ahq_slice,core_area_um2,20669.8
ahq_slice,die_area_um2,20995.2
ahq_slice,excepted_endpoints,0
ahq_slice,exceptions,2
ahq_slice,hold_slack_ns,0.00514
ahq_slice,period_ns,0.847
ahq_slice,power_mw,90.7313
ahq_slice,setup_slack_ns,0.032988
ahq_slice,synth_cells,24560
ahq_slice,timed_endpoints,25648
ahq_slice,wire_length_um,369683
