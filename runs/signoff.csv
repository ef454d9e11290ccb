name,figure,value
amu,bench_completion_credit_loop_edges,3
amu,bench_hazard_latency_cycles,4
amu,bench_interleaved_responses_per_kcycle,506
amu,bench_member_requests_back_to_back_cycles,96
amu,bench_member_requests_per_kcycle,1000
amu,bench_mreq_credit_loop_edges,3
amu,bench_response_path_edges,3
amu,bench_responses_per_kcycle,4000
amu,bench_responses_spread_per_kcycle,3200
amu,bench_small_group_ingress_flits_per_kcycle,1000
amu,bench_two_member_idle_request_cycles,0
amu,bench_writeback_latency_cycles,6
amu,cell_area_um2,12648.9
amu,core_area_um2,172680
amu,die_area_um2,176388
amu,excepted_endpoints,1339
amu,exceptions,15
amu,hold_slack_ns,0.010227
amu,max_delays_ns,11.176
amu,period_ns,1.176
amu,power_mw,223.791
amu,setup_slack_ns,0.144402
amu,synth_cells,49256
amu,timed_endpoints,98488
amu,wire_length_um,1.2267e+06
amu_collect,bench_completion_credit_loop_edges,3
amu_collect,bench_hazard_latency_cycles,4
amu_collect,bench_interleaved_responses_per_kcycle,506
amu_collect,bench_member_requests_back_to_back_cycles,96
amu_collect,bench_member_requests_per_kcycle,1000
amu_collect,bench_mreq_credit_loop_edges,3
amu_collect,bench_response_path_edges,3
amu_collect,bench_responses_per_kcycle,4000
amu_collect,bench_responses_spread_per_kcycle,3200
amu_collect,bench_small_group_ingress_flits_per_kcycle,1000
amu_collect,bench_two_member_idle_request_cycles,0
amu_collect,bench_writeback_latency_cycles,6
amu_collect,cell_area_um2,8791.39
amu_collect,core_area_um2,20377.3
amu_collect,die_area_um2,20686.8
amu_collect,excepted_endpoints,0
amu_collect,exceptions,2
amu_collect,hold_slack_ns,0.012741
amu_collect,period_ns,1.176
amu_collect,power_mw,41.4249
amu_collect,setup_slack_ns,0.143578
amu_collect,synth_cells,48638
amu_collect,timed_endpoints,67296
amu_collect,wire_length_um,367723
