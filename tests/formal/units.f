--blackboxed-module tmu_ahb_regs
--blackboxed-module tmu_cdc
--blackboxed-module tmu_key_norm
--blackboxed-module tmu_sram_a
--blackboxed-module tmu_sram_b
--blackboxed-module tmu_sram_w
--blackboxed-module tmu_merge_divide
--blackboxed-module tmu_merge_lane
