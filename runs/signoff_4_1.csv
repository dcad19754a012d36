name,figure,value
tmu_m6,bench_lanes,6
tmu_m6,bench_merge_cycles,3103
tmu_m6,bench_merged_pairs,64
tmu_m6,bench_pass_overhead_cycles,23
tmu_m6,bench_similarity_cycles,22551
tmu_m6,cell_area_um2,13551.4
tmu_m6,cell_power_mw,42.2414
tmu_m6,core_area_um2,46050.1
tmu_m6,die_area_um2,48035.3
tmu_m6,excepted_endpoints,290
tmu_m6,exceptions,16
tmu_m6,hold_slack_ns,0.010998
tmu_m6,max_delays_ns,0.6666
tmu_m6,merge_cycle_ratio,1.01009
tmu_m6,period_ns,0.6666
tmu_m6,power_mw,133.886
tmu_m6,setup_slack_ns,0.022207
tmu_m6,similarity_cycle_ratio,1.0323
tmu_m6,synth_cells,76747
tmu_m6,timed_endpoints,60925
tmu_m6,wire_length_um,738381
