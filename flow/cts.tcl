set stage_dir $::env(FLOW_BUILD)/cts
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/place/$::env(DESIGN_NAME).odb
set tree_built 0
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# clock gates
# Each gate is sized up to the x2 gate before the tree is built. An x1 gate behind which a small
# group sits left that group up to 90 ps later than the rest of the tree (skew 49 ps, against 34
# with x2 gates and 38 with x3, by the tree builder's own count).
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set sized 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "cts: $sized clock gates sized to $::env(CLOCK_GATE_CELL)"
detailed_placement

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

# roots beside the clock pins
# The clock ports get no buffer of their own, so each tree's root is fixed at the free sites
# nearest its pin. That keeps the port's capacitance in the timing models to the root's input
# and a short wire, as at the other inputs.
source $::env(FLOW_DIR)/pin_sites.tcl
free_site_spans
foreach port_name $::env(CLOCK_PORTS) {
  set clock_port [$block findBTerm $port_name]
  set loads [[$clock_port getNet] getITerms]
  if {[llength $loads] != 1} {
    error "cts: $port_name drives [llength $loads] cell pins, where its root alone was expected"
  }
  set root [lindex $loads 0]
  set pin [$clock_port getBBox]
  set cost [fix_at_pin $root [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
  if {$cost eq {}} {
    error "cts: no free site within $search_um um of the $port_name pin for its root"
  }
  puts "cts: root [[$root getInst] getName] [[[$root getInst] getMaster] getName] fixed\
    [format %.2f [expr {$cost / double($dbu)}]] um from the $port_name pin"
}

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
with_mode_ports_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# slack beyond the margin back to slower threshold flavours, to hold the SLVT share
repair_timing -recover_power 100 -setup_margin $::env(SETUP_MARGIN)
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
