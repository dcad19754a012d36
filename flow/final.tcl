set stage_dir $::env(FLOW_BUILD)/final
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/eco/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/$::env(DESIGN_NAME).v
write_verilog $stage_dir/$::env(DESIGN_NAME)_physical.v
write_sdc $stage_dir/$::env(DESIGN_NAME).sdc

# parasitics
# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
read_spef $stage_dir/$::env(DESIGN_NAME).spef
# The port delays take their reference pins from the tree as it is timed when the constraints are
# read, so they are read again on the extracted wires, as sign-off reads them.
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min
report_tns
write_stage_figures $stage_dir
