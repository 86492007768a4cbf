name,figure,value
weevil_csre,bench_lanes,2
weevil_csre,bench_path_cycles,8541
weevil_csre,bench_paths,4
weevil_csre,bench_ts_latency_cycles,8
weevil_csre,cell_area_um2,1.0936e+06
weevil_csre,core_area_um2,2.48961e+06
weevil_csre,die_area_um2,2.63227e+06
weevil_csre,excepted_endpoints,13934
weevil_csre,exceptions,10
weevil_csre,hold_slack_ns,0.038523
weevil_csre,max_delays_ns,23.4
weevil_csre,path_cycles_at_two_lanes,8541
weevil_csre,period_ns,6.944
weevil_csre,power_mw,22.4778
weevil_csre,setup_slack_ns,0.116689
weevil_csre,synth_cells,62183
weevil_csre,timed_endpoints,64821
weevil_csre,ts_latency_spread_cycles,0
weevil_csre,wire_length_um,4.48176e+06
