name,figure,value
azp_engine,bench_range_bin_cycles,68
azp_engine,bench_steady_end_ns,522252
azp_engine,bench_steady_start_ns,489227
azp_engine,cell_area_um2,819098
azp_engine,core_area_um2,1.71163e+06
azp_engine,die_area_um2,1.74787e+06
azp_engine,excepted_endpoints,0
azp_engine,exceptions,8
azp_engine,hold_slack_ns,0.03353
azp_engine,period_ns,7.142
azp_engine,power_mw,83.7201
azp_engine,setup_slack_ns,0.259265
azp_engine,synth_cells,48463
azp_engine,timed_endpoints,43412
azp_engine,wire_length_um,2.01239e+06
azp_top,bench_range_bin_cycles,68
azp_top,bench_steady_end_ns,522252
azp_top,bench_steady_start_ns,489227
azp_top,cell_area_um2,246140
azp_top,core_area_um2,9.16584e+06
azp_top,die_area_um2,9.29717e+06
azp_top,excepted_endpoints,1280
azp_top,exceptions,17
azp_top,hold_slack_ns,0.033068
azp_top,max_delays_ns,7.142
azp_top,period_ns,7.142
azp_top,power_mw,350.975
azp_top,setup_slack_ns,0.311321
azp_top,synth_cells,6822
azp_top,timed_endpoints,25752
azp_top,wire_length_um,1.39978e+06
