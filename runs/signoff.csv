name,figure,value
tempest_fbuf,bench_fill_latency_cycles,5
tempest_fbuf,bench_lane_edges_per_kcycle,887
tempest_fbuf,bench_read_latency_cycles,4
tempest_fbuf,cell_area_um2,14522.7
tempest_fbuf,core_area_um2,93259.7
tempest_fbuf,die_area_um2,95939.7
tempest_fbuf,excepted_endpoints,8
tempest_fbuf,exceptions,7
tempest_fbuf,hold_slack_ns,0.008344
tempest_fbuf,max_delays_ns,2.127
tempest_fbuf,period_ns,0.709
tempest_fbuf,power_mw,360.636
tempest_fbuf,setup_slack_ns,0.005305
tempest_fbuf,synth_cells,78172
tempest_fbuf,timed_endpoints,87906
tempest_fbuf,wire_length_um,1.03326e+06
tempest_fbuf_eco,bench_fill_latency_cycles,5
tempest_fbuf_eco,bench_lane_edges_per_kcycle,887
tempest_fbuf_eco,bench_read_latency_cycles,4
tempest_fbuf_eco,cell_area_um2,14522.6
tempest_fbuf_eco,core_area_um2,93259.7
tempest_fbuf_eco,die_area_um2,95939.7
tempest_fbuf_eco,eco_cells_changed,7
tempest_fbuf_eco,excepted_endpoints,8
tempest_fbuf_eco,exceptions,7
tempest_fbuf_eco,hold_slack_ns,0.00293
tempest_fbuf_eco,max_delays_ns,2.127
tempest_fbuf_eco,period_ns,0.709
tempest_fbuf_eco,power_mw,360.633
tempest_fbuf_eco,setup_slack_ns,0.003503
tempest_fbuf_eco,synth_cells,78172
tempest_fbuf_eco,timed_endpoints,87906
tempest_fbuf_eco,wire_length_um,1.03326e+06
tempest_fbuf_rev3,bench_fill_latency_cycles,5
tempest_fbuf_rev3,bench_lane_edges_per_kcycle,887
tempest_fbuf_rev3,bench_read_latency_cycles,4
tempest_fbuf_rev3,cell_area_um2,14523.7
tempest_fbuf_rev3,core_area_um2,93259.7
tempest_fbuf_rev3,die_area_um2,95939.7
tempest_fbuf_rev3,eco_cells_changed,19
tempest_fbuf_rev3,excepted_endpoints,8
tempest_fbuf_rev3,exceptions,7
tempest_fbuf_rev3,hold_slack_ns,0.003825
tempest_fbuf_rev3,max_delays_ns,2.127
tempest_fbuf_rev3,period_ns,0.709
tempest_fbuf_rev3,power_mw,360.634
tempest_fbuf_rev3,setup_slack_ns,0.003503
tempest_fbuf_rev3,synth_cells,78194
tempest_fbuf_rev3,timed_endpoints,87910
tempest_fbuf_rev3,wire_length_um,1.03378e+06
tempest_fbuf_rev4,bench_fill_latency_cycles,5
tempest_fbuf_rev4,bench_lane_edges_per_kcycle,887
tempest_fbuf_rev4,bench_read_latency_cycles,4
tempest_fbuf_rev4,cell_area_um2,14436.4
tempest_fbuf_rev4,core_area_um2,93259.7
tempest_fbuf_rev4,die_area_um2,95939.7
tempest_fbuf_rev4,excepted_endpoints,8
tempest_fbuf_rev4,exceptions,7
tempest_fbuf_rev4,hold_slack_ns,0.001958
tempest_fbuf_rev4,max_delays_ns,2.127
tempest_fbuf_rev4,period_ns,0.709
tempest_fbuf_rev4,power_mw,227.737
tempest_fbuf_rev4,setup_slack_ns,0.004941
tempest_fbuf_rev4,synth_cells,68528
tempest_fbuf_rev4,timed_endpoints,88502
tempest_fbuf_rev4,wire_length_um,949952
tempest_fbuf_rev5,bench_fill_latency_cycles,5
tempest_fbuf_rev5,bench_lane_edges_per_kcycle,888
tempest_fbuf_rev5,bench_read_latency_cycles,4
tempest_fbuf_rev5,cell_area_um2,14436.4
tempest_fbuf_rev5,core_area_um2,93259.7
tempest_fbuf_rev5,die_area_um2,95939.7
tempest_fbuf_rev5,excepted_endpoints,8
tempest_fbuf_rev5,exceptions,7
tempest_fbuf_rev5,hold_slack_ns,0.001203
tempest_fbuf_rev5,max_delays_ns,2.127
tempest_fbuf_rev5,period_ns,0.709
tempest_fbuf_rev5,power_mw,228.35
tempest_fbuf_rev5,setup_slack_ns,0.002221
tempest_fbuf_rev5,synth_cells,66827
tempest_fbuf_rev5,timed_endpoints,88502
tempest_fbuf_rev5,wire_length_um,950496
tempest_fbuf_rev6,bench_fill_latency_cycles,5
tempest_fbuf_rev6,bench_lane_edges_per_kcycle,888
tempest_fbuf_rev6,bench_read_latency_cycles,4
tempest_fbuf_rev6,cell_area_um2,13688.2
tempest_fbuf_rev6,core_area_um2,93259.7
tempest_fbuf_rev6,die_area_um2,95939.7
tempest_fbuf_rev6,excepted_endpoints,8
tempest_fbuf_rev6,exceptions,7
tempest_fbuf_rev6,hold_slack_ns,0.006239
tempest_fbuf_rev6,max_delays_ns,2.127
tempest_fbuf_rev6,period_ns,0.709
tempest_fbuf_rev6,power_mw,226.948
tempest_fbuf_rev6,setup_slack_ns,0.003514
tempest_fbuf_rev6,synth_cells,66827
tempest_fbuf_rev6,timed_endpoints,88502
tempest_fbuf_rev6,wire_length_um,976907
