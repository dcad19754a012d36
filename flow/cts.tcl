set stage_dir $::env(FLOW_BUILD)/cts
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).odb
set tree_built 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# tree
# The SRAM clock pins stay on the net: the tree builder takes them as register sinks and
# balances them with the registers around them, which scripts/clock_report.tcl confirms.
# Bounds on skew and slew are options of the tree builder beyond OpenROAD's, so a hook of the
# tools folder adds them.
set cts_options {}
if {[info exists ::env(CTS_HOOK)] && $::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  {*}$cts_options

# root beside the clock pin
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
foreach iterm [[$clock_port getNet] getITerms] {
  set box [[$iterm getInst] getBBox]
  set distance [expr {(abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)) / double($dbu)}]
  puts "cts: root [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]\
    [format %.1f $distance] um from the clk pin"
}

# reset synchronizer on the root net
# The synchronized reset fans out to every register and to every clock gate's enable, and the
# gates sit next to the root, so its two flops take their clock through a leaf buffer of their
# own on the root buffer's output, about 200 ps ahead of the other leaves, and stand beside it.
set root_buffer ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "cts: the clk pin drives no root buffer"
}
set root_box [$root_buffer getBBox]
set row_height [[$root_buffer getMaster] getHeight]
set reset_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_reset_sync]
set reset_clock [odb::dbNet_create $block clk_reset_sync]
$reset_clock setSigType CLOCK
[$reset_buffer findITerm A] connect [[$root_buffer findITerm Y] getNet]
[$reset_buffer findITerm Y] connect $reset_clock
$reset_buffer setLocation [$root_box xMin] [expr {[$root_box yMin] - $row_height}]
$reset_buffer setPlacementStatus PLACED
set reset_flops 0
foreach inst [$block getInsts] {
  if {[string match u_reset_sync.u_sync.stage_* [string map {\\ {}} [$inst getName]]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $reset_clock
    $inst setLocation [$root_box xMin] [expr {[$root_box yMin] - (2 + $reset_flops) * $row_height}]
    incr reset_flops
  }
}
if {$reset_flops != 2} {
  error "cts: found $reset_flops flops of the reset synchronizer, not 2"
}
global_connect

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# repair, setup first
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
with_scan_enable_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

source $::env(RULES_DIR)/padding.tcl
detailed_placement
check_placement -verbose

# spare cells in the free sites, after the tree, since the tree builder stops at a dont_touch flop
source $::env(FLOW_DIR)/spares.tcl
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_stage_figures $stage_dir

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog $stage_dir/$::env(DESIGN_NAME).v
write_sdc $stage_dir/$::env(DESIGN_NAME).sdc
