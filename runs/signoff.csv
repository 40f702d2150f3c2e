name,figure,value
hermon_ccp,bench_block_cycles,745
hermon_ccp,bench_solver_cycles,358
hermon_ccp,cell_area_um2,7938.18
hermon_ccp,core_area_um2,24008.3
hermon_ccp,die_area_um2,25721.7
hermon_ccp,excepted_endpoints,7540
hermon_ccp,exceptions,13
hermon_ccp,hold_slack_ns,0.009475
hermon_ccp,max_delays_ns,1.052
hermon_ccp,period_ns,1.052
hermon_ccp,power_mw,63.7246
hermon_ccp,setup_slack_ns,0.044025
hermon_ccp,synth_cells,55188
hermon_ccp,timed_endpoints,36950
hermon_ccp,wire_length_um,328211
