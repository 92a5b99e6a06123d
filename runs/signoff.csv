name,figure,value
ahq,bench_commit_bound_checked,1689
ahq,bench_commit_bound_margin,0
ahq,bench_cycles,21474
ahq,bench_dispatch_rate,988
ahq,bench_dispatch_rate_keys256_t16,987
ahq,bench_dispatch_rate_keys256_t256,962
ahq,bench_dispatch_rate_keys256_t64,969
ahq,bench_ingress_rate,1905
ahq,bench_offer_first_wait,503
ahq,bench_offer_passes,0
ahq,bench_result_rate,2000
ahq,cell_area_um2,11520.3
ahq,core_area_um2,171422
ahq,die_area_um2,171422
ahq,excepted_endpoints,340
ahq,exceptions,16
ahq,hold_slack_ns,0.008766
ahq,max_delays_ns,0.847
ahq,period_ns,0.847
ahq,power_mw,409.412
ahq,setup_slack_ns,0.010722
ahq,synth_cells,40536
ahq,timed_endpoints,65914
ahq,wire_length_um,1.22833e+06
ahq_eco1,bench_commit_bound_checked,1662
ahq_eco1,bench_commit_bound_margin,0
ahq_eco1,bench_cycles,21397
ahq_eco1,bench_dispatch_rate,987
ahq_eco1,bench_dispatch_rate_keys256_t16,987
ahq_eco1,bench_dispatch_rate_keys256_t256,967
ahq_eco1,bench_dispatch_rate_keys256_t64,969
ahq_eco1,bench_ingress_rate,1910
ahq_eco1,bench_result_rate,1995
ahq_eco1,cell_area_um2,11810.3
ahq_eco1,core_area_um2,171422
ahq_eco1,die_area_um2,171422
ahq_eco1,excepted_endpoints,340
ahq_eco1,exceptions,16
ahq_eco1,hold_slack_ns,0.007131
ahq_eco1,max_delays_ns,0.847
ahq_eco1,period_ns,0.847
ahq_eco1,power_mw,410.98
ahq_eco1,setup_slack_ns,0.028495
ahq_eco1,synth_cells,39861
ahq_eco1,timed_endpoints,65912
ahq_eco1,wire_length_um,1.32415e+06
ahq_slice,bench_commit_bound_checked,1689
ahq_slice,bench_commit_bound_margin,0
ahq_slice,bench_cycles,21474
ahq_slice,bench_dispatch_rate,988
ahq_slice,bench_ingress_rate,1905
ahq_slice,bench_offer_first_wait,503
ahq_slice,bench_offer_passes,0
ahq_slice,bench_result_rate,2000
ahq_slice,cell_area_um2,4703.55
ahq_slice,core_area_um2,19584.1
ahq_slice,die_area_um2,19903.4
ahq_slice,excepted_endpoints,0
ahq_slice,exceptions,2
ahq_slice,hold_slack_ns,0.00917
ahq_slice,period_ns,0.847
ahq_slice,power_mw,62.3889
ahq_slice,setup_slack_ns,0.04456
ahq_slice,synth_cells,24923
ahq_slice,timed_endpoints,25608
ahq_slice,wire_length_um,347186
