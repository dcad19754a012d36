set stage_dir $::env(FLOW_BUILD)/eco_route
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/eco_place/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

source $::env(FLOW_DIR)/clock_trunks.tcl
set clock_trunk_nets [clock_trunk_nets {clk hclk}]
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
