name,figure,value
mmr_frontend,bench_drain_cycles,371
mmr_frontend,bench_express_latency_ns,107.2
mmr_frontend,cell_area_um2,1.70178e+06
mmr_frontend,core_area_um2,5.22365e+06
mmr_frontend,die_area_um2,5.3261e+06
mmr_frontend,excepted_endpoints,16485
mmr_frontend,exceptions,14
mmr_frontend,hold_slack_ns,0.055299
mmr_frontend,max_delays_ns,8
mmr_frontend,period_ns,8
mmr_frontend,power_mw,68.4818
mmr_frontend,setup_slack_ns,0.357144
mmr_frontend,synth_cells,92648
mmr_frontend,timed_endpoints,60459
mmr_frontend,wire_length_um,6.66278e+06
