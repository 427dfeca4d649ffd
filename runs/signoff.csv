name,figure,value
mmr_frontend,bench_drain_cycles,371
mmr_frontend,bench_express_latency_ns,107.2
mmr_frontend,cell_area_um2,1.80804e+06
mmr_frontend,core_area_um2,5.42008e+06
mmr_frontend,die_area_um2,5.52443e+06
mmr_frontend,excepted_endpoints,16493
mmr_frontend,exceptions,14
mmr_frontend,hold_slack_ns,0.046932
mmr_frontend,max_delays_ns,8
mmr_frontend,period_ns,8
mmr_frontend,power_mw,120.242
mmr_frontend,setup_slack_ns,0.164831
mmr_frontend,synth_cells,96653
mmr_frontend,timed_endpoints,58141
mmr_frontend,wire_length_um,7.08708e+06
mmr_frontend_eco,bench_drain_cycles,371
mmr_frontend_eco,bench_express_latency_ns,107.2
mmr_frontend_eco,cell_area_um2,1.8082e+06
mmr_frontend_eco,core_area_um2,5.42008e+06
mmr_frontend_eco,die_area_um2,5.52443e+06
mmr_frontend_eco,excepted_endpoints,16493
mmr_frontend_eco,exceptions,14
mmr_frontend_eco,hold_slack_ns,0.044924
mmr_frontend_eco,max_delays_ns,8
mmr_frontend_eco,period_ns,8
mmr_frontend_eco,power_mw,120.244
mmr_frontend_eco,setup_slack_ns,0.164831
mmr_frontend_eco,synth_cells,97091
mmr_frontend_eco,timed_endpoints,58141
mmr_frontend_eco,wire_length_um,7.0904e+06
