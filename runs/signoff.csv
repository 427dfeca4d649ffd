name,figure,value
mmr_frontend,bench_drain_cycles,371
mmr_frontend,bench_express_latency_ns,107.2
mmr_frontend,cell_area_um2,1.75679e+06
mmr_frontend,core_area_um2,5.26728e+06
mmr_frontend,die_area_um2,5.37015e+06
mmr_frontend,excepted_endpoints,16521
mmr_frontend,exceptions,14
mmr_frontend,hold_slack_ns,0.049477
mmr_frontend,max_delays_ns,8
mmr_frontend,period_ns,8
mmr_frontend,power_mw,83.2213
mmr_frontend,setup_slack_ns,0.192516
mmr_frontend,synth_cells,81594
mmr_frontend,timed_endpoints,60589
mmr_frontend,wire_length_um,6.73826e+06
