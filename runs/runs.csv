run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
first_synthesis,2026-12-25,d119f38-dirty,synthesis,-125,-12905,n/a,n/a,n/a,22476.6,69389
synthesis_lanes_2,2026-12-25,d119f38-dirty,synthesis,-138,-32509,n/a,n/a,n/a,20137.8,54087
synthesis_lanes_3,2026-12-25,d119f38-dirty,synthesis,-101,-19008,n/a,n/a,n/a,21288.1,61353
synthesis_lanes_5,2026-12-25,d119f38-dirty,synthesis,-84,-7291,n/a,n/a,n/a,23629.1,76942
synthesis_lanes_6,2026-12-25,d119f38-dirty,synthesis,-124,-21886,n/a,n/a,n/a,24817.6,84599
first_placement,2026-12-25,d119f38-dirty,place,21,0,n/a,0,n/a,24285.6,75098
clock_tree_srams,2026-12-25,d119f38-dirty,cts,-1.7,n/a,9.5,n/a,n/a,n/a,n/a
first_route,2026-12-25,d119f38-dirty,cts,0.4,0.0,7.8,n/a,n/a,11799.6,78177
first_route,2026-12-25,d119f38-dirty,global_route,15.0,n/a,n/a,0,n/a,n/a,n/a
first_route,2026-12-25,d119f38-dirty,detailed_route,n/a,n/a,n/a,0,1123,n/a,n/a
macro_gap,2026-12-25,d119f38-dirty,place,21.0,0.0,n/a,0,n/a,11465.7,74846
macro_gap,2026-12-25,d119f38-dirty,cts,-4.3,-11.4,-0.1,n/a,n/a,11821.2,78355
macro_gap,2026-12-25,d119f38-dirty,global_route,2.9,n/a,n/a,0,n/a,n/a,n/a
macro_gap,2026-12-25,d119f38-dirty,detailed_route,n/a,n/a,n/a,0,1092,n/a,n/a
clock_trunks,2026-12-25,d119f38-dirty,global_route,2.5,n/a,n/a,0,n/a,n/a,n/a
clock_trunks,2026-12-25,d119f38-dirty,final,7.4,0.0,5.2,0,1092,11999.7,79292
shift_hold,2026-12-25,d119f38-dirty,eco,n/a,n/a,n/a,0,1092,n/a,n/a
shift_hold,2026-12-25,d119f38-dirty,final,7.3,0.0,5.2,0,1092,12004.7,79352
no_hooks,2026-12-25,d119f38-dirty,cts,5.8,0.0,12.4,n/a,n/a,12447.2,80881
no_hooks,2026-12-25,d119f38-dirty,detailed_route,11.6,n/a,n/a,0,1092,n/a,n/a
lanes6_flow,2026-12-25,76c44cf-dirty,synthesis,-58.7,-4497.8,n/a,n/a,n/a,24842.2,85050
lanes6_flow,2026-12-25,76c44cf-dirty,place,8.6,0.0,n/a,0,n/a,14148.3,92174
lanes6_flow,2026-12-25,76c44cf-dirty,cts,-26.8,-686.0,1.0,n/a,n/a,14533.7,95804
lanes6_flow,2026-12-25,76c44cf-dirty,global_route,0.8,n/a,n/a,0,n/a,n/a,n/a
lanes6_flow,2026-12-25,76c44cf-dirty,detailed_route,n/a,n/a,n/a,0,1092,n/a,n/a
lanes6_flow,2026-12-25,76c44cf-dirty,final,11.5,0.0,4.1,0,1092,14812.1,97773
scan_enable_slew,2026-12-25,6d85cda-dirty,place,5.5,0.0,n/a,0,n/a,14151.7,91973
scan_enable_slew,2026-12-25,6d85cda-dirty,cts,-0.4,-0.4,0.5,n/a,n/a,14532.1,95248
scan_enable_slew,2026-12-25,6d85cda-dirty,global_route,3.0,n/a,n/a,0,n/a,n/a,n/a
scan_enable_slew,2026-12-25,6d85cda-dirty,detailed_route,n/a,n/a,n/a,0,1092,n/a,n/a
scan_enable_slew,2026-12-25,6d85cda-dirty,final,19.8,0.0,3.3,0,1092,14834.5,96513
power_grid,2026-12-25,42393c1-dirty,final,17.9,0.0,13.4,0,1092,14830.1,97126
rtl_freeze,2026-12-25,ce8a532,synthesis,-58.7,-4497.8,n/a,n/a,n/a,24842.2,85050
rtl_freeze,2026-12-25,ce8a532,place,7.7,0.0,n/a,0,n/a,n/a,n/a
rtl_freeze,2026-12-25,ce8a532,cts,-28.3,-266.4,5.3,n/a,n/a,14546.8,95636
rtl_freeze,2026-12-25,ce8a532,final,17.9,0.0,13.4,0,1092,14830.1,97126
signoff_whole,2026-12-25,ce8a532,signoff,27.5,0.0,12.6,0,0,14830.1,97126
constant_registers,2026-12-25,196fc25,synthesis,-212.1,-195412.8,n/a,n/a,n/a,23733.3,78697
constant_registers,2026-12-25,196fc25,place,11.4,0.0,n/a,0,n/a,n/a,n/a
constant_registers,2026-12-25,196fc25,cts,11.9,0.0,15.0,n/a,n/a,13119.3,86869
constant_registers,2026-12-25,35decdb,final,30.4,0.0,13.9,0,1092,13303.6,87885
closure,2026-12-25,3ace4f9,signoff,36.4,0.0,14.0,0,1092,13303.6,87885
release_1_0,2026-12-25,3ace4f9,signoff,36.4,0.0,14.0,0,1092,13303.6,87885
eco_first_placement,2026-12-25,972b3c4-dirty,eco_place,-255.7,-21559.2,-15.0,0,n/a,n/a,n/a
eco_escaped_names,2026-12-25,f9d8bc1,signoff,19.1,0.0,7.3,0,1092,13587.6,90574
release_1_1,2026-12-25,17bc1c7,signoff,22.9,0.0,14.0,0,1092,13587.6,90574
release_1_1_release,2026-12-25,17bc1c7,signoff,22.9,0.0,14.0,0,1092,13587.6,90574
spare_route_scratch_def,2026-12-26,960dfbf,spare_route,11.5,0.0,14.3,0,1092,n/a,90574
spare_route_wires_attached,2026-12-26,960dfbf-dirty,spare_route,n/a,n/a,n/a,0,866601,n/a,n/a
release_1_2_partial,2026-12-26,1c43bc5,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
release_1_2,2026-12-26,b547818,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
release_1_2_release,2026-12-26,b547818,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
release_1_2_rerun,2026-12-26,22ed8a9,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
release_1_2_rerun_release,2026-12-26,22ed8a9,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
first_1g5_synthesis,2026-12-26,80e3bb2,synthesis,-30,n/a,n/a,n/a,n/a,23894.1,80397
first_1g5_layout,2026-12-26,80e3bb2,place,-7.4,-14.3,n/a,n/a,n/a,n/a,n/a
first_1g5_layout,2026-12-26,80e3bb2,cts,-35.7,-1170.8,12.9,n/a,n/a,13445.3,90549
regions_1g5,2026-12-26,3dac424,place,12.5,0.0,n/a,n/a,n/a,n/a,n/a
regions_1g5,2026-12-26,3dac424,cts,20.1,0.0,15.0,n/a,n/a,13492.1,90660
regions_1g5,2026-12-26,3dac424,final,-0.1,-0.1,13.9,0,1092,13657.7,91947
rtl_units_1g5,2026-12-26,565fbf1,place,13.5,0.0,n/a,n/a,n/a,n/a,n/a
rtl_units_1g5,2026-12-26,565fbf1,cts,-72.4,-13748.7,n/a,n/a,n/a,n/a,n/a
repair_price_1g5,2026-12-26,391fbe9,place,11.4,0.0,n/a,n/a,n/a,n/a,n/a
repair_price_1g5,2026-12-26,391fbe9,cts,13.5,0.0,15.0,n/a,n/a,n/a,n/a
repair_price_1g5,2026-12-26,391fbe9,final,23.5,0.0,13.8,0,1092,13879.0,92420
gate_reset_1g5,2026-12-26,1bbecf1,place,11.9,0.0,n/a,n/a,n/a,n/a,n/a
gate_reset_1g5,2026-12-26,1bbecf1,cts,16.0,0.0,15.0,n/a,n/a,n/a,n/a
gate_reset_1g5,2026-12-26,1bbecf1,final,14.7,0.0,13.5,0,1092,13544.7,91279
spare_groups_1g5,2026-12-26,a6e638f,final,17.5,0.0,13.2,0,1092,13580.8,91259
first_1g5_signoff,2026-12-26,a6e638f,signoff,23.2,0.0,12.6,0,1092,13580.8,91259
release_2_0,2026-12-26,00c45e3,signoff,23.2,0.0,12.6,0,1092,13580.8,91259
release_1_2_rebuilt,2026-12-26,b547818,signoff,22.8,0.0,14.0,0,1092,13587.6,90574
release_2_0_rebuilt,2026-12-26,216c0e4,final,n/a,n/a,n/a,0,1092,n/a,n/a
first_compact_70,2026-12-26,216c0e4-dirty,final,11.0,0.0,8.9,0,1092,13665.4,93083
compact_one_first_stage,2026-12-26,fcd0a07,final,20.2,0.0,13.7,0,1092,13779.8,92546
compact_mode_ports_slew,2026-12-26,0f4e1f7,final,20.4,0.0,13.8,0,1092,13781.6,92576
compact_gate_assertion_delay,2026-12-26,ce01eb5,final,10.9,0.0,11.0,0,1092,13661.6,92884
compact_gate_both_asserted,2026-12-26,d6cdea0,final,-12.7,-93.4,12.0,0,1092,13647.8,92371
compact_constraints_after_extraction,2026-12-26,78909ed,final,13.1,0.0,10.1,0,1092,13632.4,92172
release_3_0,2026-12-26,09de83f,signoff,18.6,0.0,6.1,0,1092,13632.4,92172
release_2_0_rebuilt_signoff,2026-12-26,216c0e4,signoff,23.2,0.0,12.6,0,1092,13580.8,91259
release_3_0_rebuilt,2026-12-26,343858c,final,13.1,0.0,10.1,0,1092,13632.4,92172
lp_memory_gates,2026-12-26,7a4552c,final,11.3,0.0,6.4,0,1092,13499.0,89966
lp_group_gates,2026-12-26,7e6f534,final,15.3,0.0,9.2,0,1092,13485.0,89925
lp_lane_gates_x2,2026-12-26,36548bb,final,10.6,0.0,5.4,0,1092,13470.6,89550
release_3_1_rebuilt,2026-12-26,a5ee10b,signoff,15.8,0.0,5.9,0,1092,13470.6,89550
m6_route_trial_release_3_1_tree,2026-12-26,1cbfd44,global_route,-72.4,-1050.4,-0.1,0,n/a,13300.1,88054
m6_first_layout,2026-12-26,9ce5f54,final,15.4,0.0,8.3,0,1092,13668.5,90094
release_4_0,2026-12-26,5903be2,signoff,19.1,0.0,9.1,0,1092,13668.5,90094
release_4_0_rebuilt,2026-12-27,5903be2,signoff,19.1,0.0,9.1,0,1092,13668.5,90094
m6_port_buffers_first,2026-12-27,124aae0,final,16.3,0.0,8.0,0,1092,n/a,n/a
m6_port_buffers_roots,2026-12-27,eeeee61,final,14.8,0.0,11.7,0,1092,n/a,n/a
m6_port_buffers_bufx10_root,2026-12-27,4c84ec6,signoff,22.2,0.0,11.0,0,1092,13551.4,90628
release_4_1,2026-12-27,7cc8c6c,signoff,22.2,0.0,11.0,0,1092,13551.4,90628
release_4_2,2026-12-27,a08a7e3,signoff,22.2,0.0,11.0,0,1092,13551.4,90628
release_4_3,2026-12-27,1c11c9c,signoff,20.5,0.0,10.2,0,1092,13591.9,91199
release_4_4,2026-12-28,1c5c537,signoff,23.9,0.0,3.6,0,1092,13547.4,90438
