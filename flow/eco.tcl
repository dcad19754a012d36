set stage_dir $::env(FLOW_BUILD)/eco
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/route/$::env(DESIGN_NAME).odb
set tree_built 1
set load_sdc $::env(SHIFT_SDC)
source $::env(FLOW_DIR)/load.tcl

set late_hold_options {}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}

source $::env(FLOW_DIR)/clock_trunks.tcl
set clock_trunk_nets [clock_trunk_nets {clk hclk}]
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# hold in scan shift
# Only the shift constraints time scan_in, the free scan_en and the chains from flop to flop,
# while they hold rst_n and hresetn by case analysis, so the routed design is repaired for hold
# under them alone.
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
# The port delays take their reference pins from the tree as it is timed when the constraints are
# read, so they are read again on the extracted wires, as sign-off reads them.
read_sdc $load_sdc
set_propagated_clock [all_clocks]
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) {*}$late_hold_options
source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
