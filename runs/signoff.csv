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
boarfish-clock_eco,bench_latency_cycles,235
boarfish-clock_eco,bench_update_cycles,252
boarfish-clock_eco,cell_area_um2,1.13416e+06
boarfish-clock_eco,core_area_um2,3.41677e+06
boarfish-clock_eco,die_area_um2,6.68222e+06
boarfish-clock_eco,drive_latency_over_interval,-17
boarfish-clock_eco,excepted_endpoints,2010
boarfish-clock_eco,exceptions,43
boarfish-clock_eco,hold_slack_ns,0.101862
boarfish-clock_eco,max_delays_ns,75.902
boarfish-clock_eco,multicycles,3
boarfish-clock_eco,period_ns,7.692
boarfish-clock_eco,power_mw,52.6638
boarfish-clock_eco,setup_slack_ns,0.358633
boarfish-clock_eco,synth_cells,56008
boarfish-clock_eco,timed_endpoints,66913
boarfish-clock_eco,wire_length_um,4.67938e+06
boarfish-power_eco,bench_latency_cycles,235
boarfish-power_eco,bench_update_cycles,252
boarfish-power_eco,cell_area_um2,1.13418e+06
boarfish-power_eco,core_area_um2,3.41677e+06
boarfish-power_eco,die_area_um2,6.68222e+06
boarfish-power_eco,drive_latency_over_interval,-17
boarfish-power_eco,excepted_endpoints,2010
boarfish-power_eco,exceptions,43
boarfish-power_eco,hold_slack_ns,0.101835
boarfish-power_eco,max_delays_ns,75.902
boarfish-power_eco,multicycles,3
boarfish-power_eco,period_ns,7.692
boarfish-power_eco,power_mw,52.6751
boarfish-power_eco,setup_slack_ns,0.358213
boarfish-power_eco,synth_cells,56008
boarfish-power_eco,timed_endpoints,66913
boarfish-power_eco,wire_length_um,4.67929e+06
boarfish-repair_eco,bench_latency_cycles,235
boarfish-repair_eco,bench_update_cycles,252
boarfish-repair_eco,cell_area_um2,1.13984e+06
boarfish-repair_eco,core_area_um2,3.41677e+06
boarfish-repair_eco,die_area_um2,6.68222e+06
boarfish-repair_eco,drive_latency_over_interval,-17
boarfish-repair_eco,excepted_endpoints,2014
boarfish-repair_eco,exceptions,45
boarfish-repair_eco,hold_slack_ns,0.091961
boarfish-repair_eco,max_delays_ns,75.902
boarfish-repair_eco,multicycles,3
boarfish-repair_eco,period_ns,7.692
boarfish-repair_eco,power_mw,53.2092
boarfish-repair_eco,setup_slack_ns,0.374659
boarfish-repair_eco,synth_cells,56166
boarfish-repair_eco,timed_endpoints,67188
boarfish-repair_eco,wire_length_um,4.70166e+06
boarfish-switch_eco,bench_latency_cycles,235
boarfish-switch_eco,bench_update_cycles,252
boarfish-switch_eco,cell_area_um2,1.14368e+06
boarfish-switch_eco,core_area_um2,3.41677e+06
boarfish-switch_eco,die_area_um2,6.68222e+06
boarfish-switch_eco,drive_latency_over_interval,-17
boarfish-switch_eco,excepted_endpoints,2010
boarfish-switch_eco,exceptions,43
boarfish-switch_eco,hold_slack_ns,0.101724
boarfish-switch_eco,max_delays_ns,75.902
boarfish-switch_eco,multicycles,3
boarfish-switch_eco,period_ns,7.692
boarfish-switch_eco,power_mw,58.3591
boarfish-switch_eco,setup_slack_ns,0.34675
boarfish-switch_eco,synth_cells,56026
boarfish-switch_eco,timed_endpoints,66913
boarfish-switch_eco,wire_length_um,4.67706e+06
