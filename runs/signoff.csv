name,figure,value
dqb_chan,bench_cclk_per_read,4
dqb_chan,cell_area_um2,4311.25
dqb_chan,core_area_um2,7562.65
dqb_chan,die_area_um2,7965.64
dqb_chan,excepted_endpoints,124
dqb_chan,exceptions,11
dqb_chan,hold_slack_ns,0.011429
dqb_chan,max_delays_ns,0.8333
dqb_chan,period_ns,0.8333
dqb_chan,power_mw,21.414
dqb_chan,setup_slack_ns,0.009333
dqb_chan,synth_cells,23098
dqb_chan,timed_endpoints,31305
dqb_chan,wire_length_um,160047
dqb_top,bench_grant_every_cycle_granules_per_cycle,0.9992
dqb_top,bench_granules_per_cycle,0.9985
dqb_top,bench_hot_queue_granules_per_cycle,0.993
dqb_top,bench_hot_queue_size1_granules_per_cycle,0.761
dqb_top,bench_return_latency_cycles,13.8
dqb_top,bench_same_macro_granules_per_cycle,0.5
dqb_top,bench_single_queue_granules_per_cycle,0.5
dqb_top,cell_area_um2,17187.3
dqb_top,core_area_um2,236986
dqb_top,die_area_um2,239847
dqb_top,excepted_endpoints,496
dqb_top,exceptions,21
dqb_top,hold_slack_ns,-0.000598
dqb_top,max_delays_ns,0.8333
dqb_top,period_ns,0.8333
dqb_top,power_mw,346.533
dqb_top,setup_slack_ns,0.014517
dqb_top,synth_cells,68717
dqb_top,timed_endpoints,107405
dqb_top,wire_length_um,1.78681e+06
