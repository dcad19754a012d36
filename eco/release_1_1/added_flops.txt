# flops of release 1.1 that join the clock tree, and the spare flops, whose clock pins are tied
u_regs.threshold*
u_regs.shadow_threshold*
u_sequencer.threshold*
u_sim_array.u_row_max.best_eligible*
u_sim_array.u_row_max.edge_eligible*
u_edge_count.eligible_count*
spare_*
