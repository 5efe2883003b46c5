name,figure,value
boarfish,bench_latency_cycles,234
boarfish,bench_update_cycles,252
boarfish,cell_area_um2,1.15624e+06
boarfish,core_area_um2,3.41677e+06
boarfish,die_area_um2,6.68222e+06
boarfish,drive_latency_over_interval,-18
boarfish,excepted_endpoints,2018
boarfish,exceptions,44
boarfish,hold_slack_ns,0.10002
boarfish,max_delays_ns,73.902
boarfish,multicycles,3
boarfish,period_ns,7.692
boarfish,power_mw,57.6778
boarfish,setup_slack_ns,0.232958
boarfish,synth_cells,56064
boarfish,timed_endpoints,66916
boarfish,wire_length_um,4.75372e+06
