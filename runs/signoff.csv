name,figure,value
mmr_frontend,bench_drain_cycles,371
mmr_frontend,bench_express_latency_ns,107.2
mmr_frontend,cell_area_um2,1.69995e+06
mmr_frontend,core_area_um2,5.245e+06
mmr_frontend,die_area_um2,5.34766e+06
mmr_frontend,excepted_endpoints,16321
mmr_frontend,exceptions,14
mmr_frontend,hold_slack_ns,0.057471
mmr_frontend,max_delays_ns,8
mmr_frontend,period_ns,8
mmr_frontend,power_mw,68.0096
mmr_frontend,setup_slack_ns,0.097245
mmr_frontend,synth_cells,94241
mmr_frontend,timed_endpoints,59697
mmr_frontend,wire_length_um,6.64561e+06
