name,figure,value
digest_cluster,bench_cycles,5044
digest_cluster,bench_ingress_bytes_per_cycle,15.85
digest_cluster,bench_workload_window_end_ns,3502.3
digest_cluster,bench_workload_window_start_ns,838.3
digest_cluster,cell_area_um2,2391.64
digest_cluster,core_area_um2,239968
digest_cluster,die_area_um2,244182
digest_cluster,excepted_endpoints,1266
digest_cluster,exceptions,13
digest_cluster,hold_slack_ns,0.014665
digest_cluster,max_delays_ns,10.8888
digest_cluster,period_ns,0.8888
digest_cluster,power_mw,513.726
digest_cluster,setup_slack_ns,0.01616
digest_cluster,synth_cells,10053
digest_cluster,timed_endpoints,21313
digest_cluster,wire_length_um,266524
digest_cluster_eco,bench_cycles,5046
digest_cluster_eco,bench_ingress_bytes_per_cycle,15.85
digest_cluster_eco,bench_workload_window_end_ns,3502.3
digest_cluster_eco,bench_workload_window_start_ns,838.3
digest_cluster_eco,cell_area_um2,2162.18
digest_cluster_eco,core_area_um2,239968
digest_cluster_eco,die_area_um2,244182
digest_cluster_eco,excepted_endpoints,248
digest_cluster_eco,exceptions,13
digest_cluster_eco,hold_slack_ns,0.014979
digest_cluster_eco,max_delays_ns,10.8888
digest_cluster_eco,period_ns,0.8888
digest_cluster_eco,power_mw,508.629
digest_cluster_eco,setup_slack_ns,0.015563
digest_cluster_eco,synth_cells,8628
digest_cluster_eco,timed_endpoints,16876
digest_cluster_eco,wire_length_um,262194
digest_lane,bench_cycles,15507
digest_lane,cell_area_um2,5796.69
digest_lane,core_area_um2,22193.5
digest_lane,die_area_um2,24641.3
digest_lane,excepted_endpoints,2190
digest_lane,exceptions,7
digest_lane,hold_slack_ns,0.014932
digest_lane,max_delays_ns,10.8888
digest_lane,period_ns,0.8888
digest_lane,power_mw,63.5751
digest_lane,setup_slack_ns,0.034072
digest_lane,synth_cells,33750
digest_lane,timed_endpoints,35193
digest_lane,wire_length_um,343820
digest_lane_eco,bench_cycles,15158
digest_lane_eco,cell_area_um2,5264.56
digest_lane_eco,core_area_um2,22193.5
digest_lane_eco,die_area_um2,24641.3
digest_lane_eco,excepted_endpoints,472
digest_lane_eco,exceptions,8
digest_lane_eco,hold_slack_ns,0.016135
digest_lane_eco,max_delays_ns,10.8888
digest_lane_eco,period_ns,0.8888
digest_lane_eco,power_mw,62.966
digest_lane_eco,setup_slack_ns,0.04321
digest_lane_eco,synth_cells,30972
digest_lane_eco,timed_endpoints,26520
digest_lane_eco,wire_length_um,336012
