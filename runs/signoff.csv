name,figure,value
dqb_chan,bench_cclk_per_read,4
dqb_chan,cell_area_um2,4233.71
dqb_chan,core_area_um2,7562.65
dqb_chan,die_area_um2,7965.64
dqb_chan,excepted_endpoints,124
dqb_chan,exceptions,11
dqb_chan,hold_slack_ns,0.000292
dqb_chan,max_delays_ns,0.8333
dqb_chan,period_ns,0.8333
dqb_chan,power_mw,21.1865
dqb_chan,setup_slack_ns,0.009498
dqb_chan,synth_cells,23044
dqb_chan,timed_endpoints,31305
dqb_chan,wire_length_um,158298
