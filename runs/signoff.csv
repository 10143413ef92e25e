name,figure,value
orbitar_wrs,bench_lanes,3
orbitar_wrs,bench_samples_per_cycle,3
orbitar_wrs,bench_trigger_latency_cycles,14
orbitar_wrs,bench_virus_end_ns,70276.7
orbitar_wrs,bench_virus_start_ns,52649.9
orbitar_wrs,cell_area_um2,799593
orbitar_wrs,core_area_um2,2.49106e+06
orbitar_wrs,die_area_um2,2.91918e+06
orbitar_wrs,excepted_endpoints,6750
orbitar_wrs,exceptions,12
orbitar_wrs,hold_slack_ns,0.064186
orbitar_wrs,max_delays_ns,48.695
orbitar_wrs,period_ns,8.695
orbitar_wrs,power_mw,101.875
orbitar_wrs,samples_per_lane_cycle,1
orbitar_wrs,setup_slack_ns,0.164027
orbitar_wrs,synth_cells,34747
orbitar_wrs,timed_endpoints,33301
orbitar_wrs,trigger_latency_spread_cycles,0
orbitar_wrs,wire_length_um,2.4952e+06
orbitar_wrs_4lane,bench_lanes,4
orbitar_wrs_4lane,bench_samples_per_cycle,4
orbitar_wrs_4lane,bench_trigger_latency_cycles,14
orbitar_wrs_4lane,bench_virus_end_ns,70276.7
orbitar_wrs_4lane,bench_virus_start_ns,52649.9
orbitar_wrs_4lane,cell_area_um2,981921
orbitar_wrs_4lane,core_area_um2,2.76137e+06
orbitar_wrs_4lane,die_area_um2,3.21048e+06
orbitar_wrs_4lane,excepted_endpoints,6796
orbitar_wrs_4lane,exceptions,12
orbitar_wrs_4lane,hold_slack_ns,0.025098
orbitar_wrs_4lane,max_delays_ns,48.695
orbitar_wrs_4lane,period_ns,8.695
orbitar_wrs_4lane,power_mw,118.787
orbitar_wrs_4lane,samples_per_lane_cycle,1
orbitar_wrs_4lane,setup_slack_ns,0.358602
orbitar_wrs_4lane,synth_cells,45342
orbitar_wrs_4lane,timed_endpoints,37923
orbitar_wrs_4lane,trigger_latency_spread_cycles,0
orbitar_wrs_4lane,wire_length_um,3.0415e+06
orbitar_wrs_4lane_eco1,bench_lanes,4
orbitar_wrs_4lane_eco1,bench_samples_per_cycle,4
orbitar_wrs_4lane_eco1,bench_trigger_latency_cycles,14
orbitar_wrs_4lane_eco1,bench_virus_end_ns,70276.7
orbitar_wrs_4lane_eco1,bench_virus_start_ns,52649.9
orbitar_wrs_4lane_eco1,cell_area_um2,981921
orbitar_wrs_4lane_eco1,core_area_um2,2.76137e+06
orbitar_wrs_4lane_eco1,die_area_um2,3.21048e+06
orbitar_wrs_4lane_eco1,excepted_endpoints,6796
orbitar_wrs_4lane_eco1,exceptions,12
orbitar_wrs_4lane_eco1,hold_slack_ns,0.025098
orbitar_wrs_4lane_eco1,max_delays_ns,48.695
orbitar_wrs_4lane_eco1,period_ns,8.695
orbitar_wrs_4lane_eco1,power_mw,118.788
orbitar_wrs_4lane_eco1,samples_per_lane_cycle,1
orbitar_wrs_4lane_eco1,setup_slack_ns,0.358602
orbitar_wrs_4lane_eco1,synth_cells,45342
orbitar_wrs_4lane_eco1,timed_endpoints,37923
orbitar_wrs_4lane_eco1,trigger_latency_spread_cycles,0
orbitar_wrs_4lane_eco1,wire_length_um,3.04151e+06
orbitar_wrs_4lane_eco2,bench_lanes,4
orbitar_wrs_4lane_eco2,bench_samples_per_cycle,4
orbitar_wrs_4lane_eco2,bench_trigger_latency_cycles,14
orbitar_wrs_4lane_eco2,bench_virus_end_ns,70276.7
orbitar_wrs_4lane_eco2,bench_virus_start_ns,52649.9
orbitar_wrs_4lane_eco2,cell_area_um2,982106
orbitar_wrs_4lane_eco2,core_area_um2,2.76137e+06
orbitar_wrs_4lane_eco2,die_area_um2,3.21048e+06
orbitar_wrs_4lane_eco2,excepted_endpoints,6568
orbitar_wrs_4lane_eco2,exceptions,12
orbitar_wrs_4lane_eco2,hold_slack_ns,0.049733
orbitar_wrs_4lane_eco2,max_delays_ns,48.695
orbitar_wrs_4lane_eco2,period_ns,8.695
orbitar_wrs_4lane_eco2,power_mw,118.796
orbitar_wrs_4lane_eco2,samples_per_lane_cycle,1
orbitar_wrs_4lane_eco2,setup_slack_ns,0.358486
orbitar_wrs_4lane_eco2,synth_cells,45447
orbitar_wrs_4lane_eco2,timed_endpoints,37932
orbitar_wrs_4lane_eco2,trigger_latency_spread_cycles,0
orbitar_wrs_4lane_eco2,wire_length_um,3.04359e+06
orbitar_wrs_4lane_eco3,bench_lanes,4
orbitar_wrs_4lane_eco3,bench_samples_per_cycle,4
orbitar_wrs_4lane_eco3,bench_trigger_latency_cycles,14
orbitar_wrs_4lane_eco3,bench_virus_end_ns,70276.7
orbitar_wrs_4lane_eco3,bench_virus_start_ns,52649.9
orbitar_wrs_4lane_eco3,cell_area_um2,982438
orbitar_wrs_4lane_eco3,core_area_um2,2.76137e+06
orbitar_wrs_4lane_eco3,die_area_um2,3.21048e+06
orbitar_wrs_4lane_eco3,excepted_endpoints,6576
orbitar_wrs_4lane_eco3,exceptions,12
orbitar_wrs_4lane_eco3,hold_slack_ns,0.054956
orbitar_wrs_4lane_eco3,max_delays_ns,48.695
orbitar_wrs_4lane_eco3,period_ns,8.695
orbitar_wrs_4lane_eco3,power_mw,118.806
orbitar_wrs_4lane_eco3,samples_per_lane_cycle,1
orbitar_wrs_4lane_eco3,setup_slack_ns,0.358625
orbitar_wrs_4lane_eco3,synth_cells,45192
orbitar_wrs_4lane_eco3,timed_endpoints,37956
orbitar_wrs_4lane_eco3,trigger_latency_spread_cycles,0
orbitar_wrs_4lane_eco3,wire_length_um,3.04492e+06
orbitar_wrs_eco1,bench_lanes,3
orbitar_wrs_eco1,bench_samples_per_cycle,3
orbitar_wrs_eco1,bench_trigger_latency_cycles,14
orbitar_wrs_eco1,bench_virus_end_ns,70276.7
orbitar_wrs_eco1,bench_virus_start_ns,52649.9
orbitar_wrs_eco1,cell_area_um2,800185
orbitar_wrs_eco1,core_area_um2,2.49106e+06
orbitar_wrs_eco1,die_area_um2,2.91918e+06
orbitar_wrs_eco1,excepted_endpoints,6760
orbitar_wrs_eco1,exceptions,12
orbitar_wrs_eco1,hold_slack_ns,0.063543
orbitar_wrs_eco1,max_delays_ns,48.695
orbitar_wrs_eco1,period_ns,8.695
orbitar_wrs_eco1,power_mw,101.882
orbitar_wrs_eco1,samples_per_lane_cycle,1
orbitar_wrs_eco1,setup_slack_ns,0.16403
orbitar_wrs_eco1,synth_cells,34867
orbitar_wrs_eco1,timed_endpoints,33310
orbitar_wrs_eco1,trigger_latency_spread_cycles,0
orbitar_wrs_eco1,wire_length_um,2.51107e+06
