name,figure,value
hermon_ccp,bench_block_cycles,745
hermon_ccp,bench_solver_cycles,304
hermon_ccp,cell_area_um2,8063.25
hermon_ccp,core_area_um2,24008.3
hermon_ccp,die_area_um2,25721.7
hermon_ccp,excepted_endpoints,312
hermon_ccp,exceptions,14
hermon_ccp,hold_slack_ns,0.003081
hermon_ccp,max_delays_ns,1.176
hermon_ccp,period_ns,1.176
hermon_ccp,power_mw,60.3077
hermon_ccp,setup_slack_ns,0.0107
hermon_ccp,synth_cells,56691
hermon_ccp,timed_endpoints,28774
hermon_ccp,wire_length_um,313189
