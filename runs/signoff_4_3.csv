name,figure,value
tmu,bench_lanes,6
tmu,bench_merge_cycles,3103
tmu,bench_merged_pairs,64
tmu,bench_pass_overhead_cycles,23
tmu,bench_similarity_cycles,22551
tmu,cell_area_um2,13587.6
tmu,core_area_um2,54608.5
tmu,die_area_um2,56768.7
tmu,excepted_endpoints,282
tmu,exceptions,16
tmu,hold_slack_ns,0.013988
tmu,max_delays_ns,0.7407
tmu,merge_cycle_ratio,1.01009
tmu,period_ns,0.7407
tmu,power_mw,180.137
tmu,setup_slack_ns,0.022847
tmu,similarity_cycle_ratio,1.0323
tmu,synth_cells,78311
tmu,timed_endpoints,61263
tmu,wire_length_um,680831
tmu_1g5,bench_lanes,6
tmu_1g5,bench_merge_cycles,3103
tmu_1g5,bench_merged_pairs,64
tmu_1g5,bench_pass_overhead_cycles,23
tmu_1g5,bench_similarity_cycles,22551
tmu_1g5,cell_area_um2,13580.8
tmu_1g5,core_area_um2,54608.5
tmu_1g5,die_area_um2,56768.7
tmu_1g5,excepted_endpoints,282
tmu_1g5,exceptions,16
tmu_1g5,hold_slack_ns,0.012612
tmu_1g5,max_delays_ns,0.6666
tmu_1g5,merge_cycle_ratio,1.01009
tmu_1g5,period_ns,0.6666
tmu_1g5,power_mw,200.311
tmu_1g5,setup_slack_ns,0.023204
tmu_1g5,similarity_cycle_ratio,1.0323
tmu_1g5,synth_cells,80244
tmu_1g5,timed_endpoints,60761
tmu_1g5,wire_length_um,728296
tmu_compact,bench_lanes,6
tmu_compact,bench_merge_cycles,3103
tmu_compact,bench_merged_pairs,64
tmu_compact,bench_pass_overhead_cycles,23
tmu_compact,bench_similarity_cycles,22551
tmu_compact,cell_area_um2,13632.4
tmu_compact,core_area_um2,46050.1
tmu_compact,die_area_um2,48035.3
tmu_compact,excepted_endpoints,284
tmu_compact,exceptions,16
tmu_compact,hold_slack_ns,0.006056
tmu_compact,max_delays_ns,0.6666
tmu_compact,merge_cycle_ratio,1.01009
tmu_compact,period_ns,0.6666
tmu_compact,power_mw,201.394
tmu_compact,setup_slack_ns,0.018556
tmu_compact,similarity_cycle_ratio,1.0323
tmu_compact,synth_cells,80392
tmu_compact,timed_endpoints,60762
tmu_compact,wire_length_um,751602
tmu_compact_lp,bench_lanes,6
tmu_compact_lp,bench_merge_cycles,3103
tmu_compact_lp,bench_merged_pairs,64
tmu_compact_lp,bench_pass_overhead_cycles,23
tmu_compact_lp,bench_similarity_cycles,22551
tmu_compact_lp,cell_area_um2,13470.6
tmu_compact_lp,cell_power_mw,41.1736
tmu_compact_lp,core_area_um2,46050.1
tmu_compact_lp,die_area_um2,48035.3
tmu_compact_lp,excepted_endpoints,290
tmu_compact_lp,exceptions,16
tmu_compact_lp,hold_slack_ns,0.005892
tmu_compact_lp,max_delays_ns,0.6666
tmu_compact_lp,merge_cycle_ratio,1.01009
tmu_compact_lp,period_ns,0.6666
tmu_compact_lp,power_mw,132.746
tmu_compact_lp,setup_slack_ns,0.015814
tmu_compact_lp,similarity_cycle_ratio,1.0323
tmu_compact_lp,synth_cells,76747
tmu_compact_lp,timed_endpoints,60925
tmu_compact_lp,wire_length_um,706162
tmu_m6,bench_lanes,6
tmu_m6,bench_merge_cycles,3103
tmu_m6,bench_merged_pairs,64
tmu_m6,bench_pass_overhead_cycles,23
tmu_m6,bench_similarity_cycles,22551
tmu_m6,cell_area_um2,13591.9
tmu_m6,cell_power_mw,42.8534
tmu_m6,core_area_um2,46050.1
tmu_m6,die_area_um2,48035.3
tmu_m6,excepted_endpoints,42746
tmu_m6,exceptions,17
tmu_m6,hold_slack_ns,0.010223
tmu_m6,max_delays_ns,10.6666
tmu_m6,merge_cycle_ratio,1.01009
tmu_m6,period_ns,0.6666
tmu_m6,power_mw,134.555
tmu_m6,setup_slack_ns,0.020462
tmu_m6,similarity_cycle_ratio,1.0323
tmu_m6,synth_cells,77121
tmu_m6,timed_endpoints,75085
tmu_m6,wire_length_um,744412
