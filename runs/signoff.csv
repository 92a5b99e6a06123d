name,figure,value
ahq_slice,bench_cycles,21397
ahq_slice,bench_dispatch_rate,987
ahq_slice,bench_ingress_rate,1910
ahq_slice,bench_result_rate,1995
ahq_slice,cell_area_um2,4708.39
ahq_slice,core_area_um2,19584.1
ahq_slice,die_area_um2,19903.4
ahq_slice,excepted_endpoints,0
ahq_slice,exceptions,2
ahq_slice,hold_slack_ns,0.005827
ahq_slice,period_ns,0.847
ahq_slice,power_mw,90.8017
ahq_slice,setup_slack_ns,0.033366
ahq_slice,synth_cells,24560
ahq_slice,timed_endpoints,25648
ahq_slice,wire_length_um,353968
