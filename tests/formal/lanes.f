--blackboxed-module tmu_sim_lane
