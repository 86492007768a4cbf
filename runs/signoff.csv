name,figure,value
weevil_csre,bench_lanes,2
weevil_csre,bench_path_cycles,2987
weevil_csre,bench_ts_latency_cycles,8
weevil_csre,cell_area_um2,1.1571e+06
weevil_csre,core_area_um2,2.48961e+06
weevil_csre,die_area_um2,2.63227e+06
weevil_csre,excepted_endpoints,7176
weevil_csre,exceptions,8
weevil_csre,hold_slack_ns,0.046693
weevil_csre,max_delays_ns,23.4
weevil_csre,path_cycles_at_two_lanes,2987
weevil_csre,period_ns,6.944
weevil_csre,power_mw,53.3788
weevil_csre,setup_slack_ns,0.117948
weevil_csre,synth_cells,64880
weevil_csre,timed_endpoints,43089
weevil_csre,ts_latency_spread_cycles,0
weevil_csre,wire_length_um,4.44375e+06
