name,figure,value
mmr_frontend,bench_drain_cycles,371
mmr_frontend,bench_express_latency_ns,107.2
mmr_frontend,cell_area_um2,1.70169e+06
mmr_frontend,core_area_um2,5.245e+06
mmr_frontend,die_area_um2,5.34766e+06
mmr_frontend,excepted_endpoints,16325
mmr_frontend,exceptions,14
mmr_frontend,hold_slack_ns,0.057375
mmr_frontend,max_delays_ns,8
mmr_frontend,period_ns,8
mmr_frontend,power_mw,68.3243
mmr_frontend,setup_slack_ns,0.076883
mmr_frontend,synth_cells,94268
mmr_frontend,timed_endpoints,59698
mmr_frontend,wire_length_um,6.66618e+06
