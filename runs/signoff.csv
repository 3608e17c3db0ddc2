name,figure,value
acq,bench_epoch_latency,7
acq,bench_pass_cycles,2046
acq,bench_search_end_cycles,298
acq,cell_area_um2,626820
acq,core_area_um2,6.65668e+06
acq,die_area_um2,6.76573e+06
acq,excepted_endpoints,14858
acq,exceptions,16
acq,hold_slack_ns,0.055393
acq,max_delays_ns,13.333
acq,period_ns,13.333
acq,power_mw,72.3482
acq,setup_slack_ns,0.640171
acq,synth_cells,39806
acq,timed_endpoints,62124
acq,wire_length_um,3.10182e+06
