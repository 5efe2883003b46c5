name,figure,value
boarfish,bench_latency_cycles,235
boarfish,bench_update_cycles,252
boarfish,cell_area_um2,1.14352e+06
boarfish,core_area_um2,3.41677e+06
boarfish,die_area_um2,6.68222e+06
boarfish,drive_latency_over_interval,-17
boarfish,excepted_endpoints,1994
boarfish,exceptions,43
boarfish,hold_slack_ns,0.101723
boarfish,max_delays_ns,73.902
boarfish,multicycles,3
boarfish,period_ns,7.692
boarfish,power_mw,58.336
boarfish,setup_slack_ns,0.347748
boarfish,synth_cells,56057
boarfish,timed_endpoints,66903
boarfish,wire_length_um,4.67686e+06
