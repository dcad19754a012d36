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

# hold on the extracted wires
# Scan links between two new flops can lose the few picoseconds of hold that the estimate gave
# them. Only new cells are sized and only their nets buffered, as at placement.
set new_cells [dict create]
set stream [open $::env(FLOW_BUILD)/eco_place/new_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set new_cells $name 1
}
close $stream
set kept {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    continue
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
report_worst_slack -min
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
foreach inst $kept {
  $inst setDoNotTouch 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
