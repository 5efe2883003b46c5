name,figure,value
boarfish,bench_latency_cycles,234
boarfish,bench_update_cycles,252
boarfish,cell_area_um2,1.17714e+06
boarfish,core_area_um2,3.41677e+06
boarfish,die_area_um2,6.68222e+06
boarfish,drive_latency_over_interval,-18
boarfish,excepted_endpoints,2002
boarfish,exceptions,42
boarfish,hold_slack_ns,0.15913
boarfish,max_delays_ns,73.902
boarfish,multicycles,3
boarfish,period_ns,7.692
boarfish,power_mw,51.4036
boarfish,setup_slack_ns,0.130711
boarfish,synth_cells,56072
boarfish,timed_endpoints,66908
boarfish,wire_length_um,4.78149e+06
