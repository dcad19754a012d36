set stage_dir $::env(FLOW_BUILD)/route
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/cts/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# clock trunks
# The global router keeps these nets on M5 and M6 by set_routing_layers -clock; a hook of the
# tools folder may hold them there in detailed routing too.
source $::env(FLOW_DIR)/clock_trunks.tcl
set clock_trunk_nets [clock_trunk_nets {clk hclk}]
puts "route: [llength $clock_trunk_nets] clock trunk nets"
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

# The notch of the die is an obstruction flush with its edges, where the notch-edge ports end, so
# the router marks each of those ports with a short and an end-of-line spacing against it. The
# markers stay: with the obstruction set back, the router ran wires of the corner ports within
# spacing of the notch, which sign-off's routing check found.

# global route
# The reserved M6 and M7 tracks are blockages of the floorplan. The route stops here on any
# overflow.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
file mkdir $stage_dir/global
write_stage_figures $stage_dir/global
source $::env(FLOW_DIR)/route_usage.tcl
write_route_usage $stage_dir/global $clock_trunk_nets

# the inside corner of the notch
# Lanes reach their B banks and the notch ports around it, so its first global route is read and
# the stage stops there on any gcell edge over capacity.
puts [exec python3 scripts/route_window.py $stage_dir/global/gcells.txt --outline $::env(FLOW_BUILD)/floorplan/outline.txt]

# repair on the global routes
# late_hold_options holds the tool's options for the hold repairs on extracted wires
set late_hold_options {}
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
global_route -start_incremental
with_mode_ports_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
puts "route: setup slack on global routes [format %.1f $setup_slack] ps"
write_db $stage_dir/$::env(DESIGN_NAME)_global.odb
if {$setup_slack < $::env(ROUTE_SETUP_LIMIT)} {
  error "route: setup slack [format %.1f $setup_slack] ps is below $::env(ROUTE_SETUP_LIMIT) ps, so detailed routing is not started"
}

# detailed route
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

set antenna_count [check_antennas]
if {$antenna_count > 0} {
  repair_antennas
  detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1
}

# slew and hold on the extracted wires
# Functional hold slack can drop by a few picoseconds from the global routes to the wires, and
# the later stages repair hold in scan shift only.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
# The port delays take their reference pins from the tree as it is timed when the constraints are
# read, so they are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
global_route -start_incremental
with_mode_ports_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$late_hold_options
source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# setup on the extracted wires of the repaired nets
# The hold buffers above are timed on estimated wires until they are routed, and the gather
# stream's input paths carry hold buffers from the tree already, so setup is repaired once more on
# the extracted routes.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
