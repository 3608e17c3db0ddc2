name,figure,value
acq,bench_epoch_latency,7
acq,bench_pass_cycles,2046
acq,bench_search_end_cycles,298
acq,cell_area_um2,629653
acq,core_area_um2,6.64482e+06
acq,die_area_um2,6.75378e+06
acq,excepted_endpoints,14858
acq,exceptions,16
acq,hold_slack_ns,0.032838
acq,max_delays_ns,13.333
acq,period_ns,13.333
acq,power_mw,72.212
acq,setup_slack_ns,0.848308
acq,synth_cells,39806
acq,timed_endpoints,62140
acq,wire_length_um,3.05238e+06
acq-lp,bench_epoch_latency,7
acq-lp,bench_pass_cycles,2046
acq-lp,bench_search_end_cycles,298
acq-lp,cell_area_um2,632359
acq-lp,core_area_um2,5.98764e+06
acq-lp,die_area_um2,6.09164e+06
acq-lp,excepted_endpoints,14866
acq-lp,exceptions,16
acq-lp,hold_slack_ns,0.045303
acq-lp,max_delays_ns,13.333
acq-lp,period_ns,13.333
acq-lp,power_mw,46.0967
acq-lp,setup_slack_ns,0.523597
acq-lp,synth_cells,40211
acq-lp,timed_endpoints,61754
acq-lp,wire_length_um,3.04536e+06
acq-lp-eco,bench_epoch_latency,7
acq-lp-eco,bench_pass_cycles,2046
acq-lp-eco,bench_search_end_cycles,298
acq-lp-eco,cell_area_um2,633016
acq-lp-eco,core_area_um2,5.98764e+06
acq-lp-eco,die_area_um2,6.09164e+06
acq-lp-eco,excepted_endpoints,14886
acq-lp-eco,exceptions,16
acq-lp-eco,hold_slack_ns,0.045765
acq-lp-eco,max_delays_ns,13.333
acq-lp-eco,period_ns,13.333
acq-lp-eco,power_mw,46.133
acq-lp-eco,setup_slack_ns,0.144334
acq-lp-eco,synth_cells,40349
acq-lp-eco,timed_endpoints,61786
acq-lp-eco,wire_length_um,3.06861e+06
acq-lp-eco2,bench_epoch_latency,7
acq-lp-eco2,bench_pass_cycles,2046
acq-lp-eco2,bench_search_end_cycles,298
acq-lp-eco2,cell_area_um2,633095
acq-lp-eco2,core_area_um2,5.98764e+06
acq-lp-eco2,die_area_um2,6.09164e+06
acq-lp-eco2,excepted_endpoints,17984
acq-lp-eco2,exceptions,31
acq-lp-eco2,hold_slack_ns,0.044745
acq-lp-eco2,max_delays_ns,13.333
acq-lp-eco2,period_ns,13.333
acq-lp-eco2,power_mw,46.1337
acq-lp-eco2,setup_slack_ns,0.145979
acq-lp-eco2,synth_cells,40349
acq-lp-eco2,timed_endpoints,61784
acq-lp-eco2,wire_length_um,3.07286e+06
acq-lp-eco3,bench_epoch_latency,7
acq-lp-eco3,bench_pass_cycles,2046
acq-lp-eco3,bench_search_end_cycles,298
acq-lp-eco3,cell_area_um2,640268
acq-lp-eco3,core_area_um2,5.98764e+06
acq-lp-eco3,die_area_um2,6.09164e+06
acq-lp-eco3,excepted_endpoints,17984
acq-lp-eco3,exceptions,31
acq-lp-eco3,hold_slack_ns,0.044761
acq-lp-eco3,max_delays_ns,13.333
acq-lp-eco3,period_ns,13.333
acq-lp-eco3,power_mw,46.1345
acq-lp-eco3,setup_slack_ns,0.14556
acq-lp-eco3,synth_cells,48097
acq-lp-eco3,timed_endpoints,61784
acq-lp-eco3,wire_length_um,3.0769e+06
acq-strip,bench_epoch_latency,7
acq-strip,bench_pass_cycles,2046
acq-strip,bench_search_end_cycles,298
acq-strip,cell_area_um2,628792
acq-strip,core_area_um2,5.98764e+06
acq-strip,die_area_um2,6.09164e+06
acq-strip,excepted_endpoints,14858
acq-strip,exceptions,16
acq-strip,hold_slack_ns,0.073449
acq-strip,max_delays_ns,13.333
acq-strip,period_ns,13.333
acq-strip,power_mw,71.9839
acq-strip,setup_slack_ns,0.516097
acq-strip,synth_cells,43666
acq-strip,timed_endpoints,62140
acq-strip,wire_length_um,3.0377e+06
acq-strip-eco,bench_epoch_latency,7
acq-strip-eco,bench_pass_cycles,2046
acq-strip-eco,bench_search_end_cycles,298
acq-strip-eco,cell_area_um2,630306
acq-strip-eco,core_area_um2,5.98764e+06
acq-strip-eco,die_area_um2,6.09164e+06
acq-strip-eco,excepted_endpoints,14864
acq-strip-eco,exceptions,16
acq-strip-eco,hold_slack_ns,0.073449
acq-strip-eco,max_delays_ns,13.333
acq-strip-eco,period_ns,13.333
acq-strip-eco,power_mw,72.0058
acq-strip-eco,setup_slack_ns,0.516366
acq-strip-eco,synth_cells,40378
acq-strip-eco,timed_endpoints,62158
acq-strip-eco,wire_length_um,3.04797e+06
