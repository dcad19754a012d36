set_thread_count $::env(NUM_CORES)
set stage_dir $::env(FLOW_BUILD)/place
file mkdir $stage_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/floorplan/$::env(DESIGN_NAME).odb
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RULES_DIR)/padding.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

# first placement, only to order the scan chains
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) -skip_routability
source $::env(FLOW_DIR)/scan_stitch.tcl

# timing-driven placement
buffer_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
with_scan_enable_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}

detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/place_report.tcl

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog $stage_dir/$::env(DESIGN_NAME).v
write_sdc $stage_dir/$::env(DESIGN_NAME).sdc

# congestion estimate from a trial global route; the database above is saved without it
source $::env(RULES_DIR)/clock_route.tcl
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
