name,figure,value
tmu,bench_lanes,6
tmu,bench_merge_cycles,3103
tmu,bench_merged_pairs,64
tmu,bench_similarity_cycles,22551
tmu,bench_tail_cycles,23
tmu,cell_area_um2,14830.1
tmu,core_area_um2,54608.5
tmu,die_area_um2,56768.7
tmu,excepted_endpoints,216
tmu,exceptions,16
tmu,hold_slack_ns,0.01262
tmu,max_delays_ns,0.7407
tmu,merge_cycle_ratio,1.01009
tmu,period_ns,0.7407
tmu,power_mw,185.988
tmu,setup_slack_ns,0.027455
tmu,similarity_cycle_ratio,1.0323
tmu,synth_cells,85026
tmu,timed_endpoints,66362
tmu,wire_length_um,662142
