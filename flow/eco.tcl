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

# clock trunks off their layers
# The detailed router may join two M5 stubs of a trunk by a short M4 jog where the M6 track
# beside it is reserved. Such a jog is covered by an M4 obstruction and its net routed again
# first, until the rules report finds none; the obstructions are then taken out.
proc trunk_layer_faults {def_file} {
  catch {exec python3 scripts/rules_report.py --def $def_file --examples 100000} report
  set faults {}
  set in_trunks 0
  foreach line [split $report \n] {
    if {[string match "FAIL: *" $line]} {
      set in_trunks [string match "FAIL: clock trunk:*" $line]
    } elseif {$in_trunks && [regexp {^  (\S+) (M\d+) \((\S+) (\S+)\) \((\S+) (\S+)\)} $line -> net layer x1 y1 x2 y2]} {
      lappend faults [list $net $layer $x1 $y1 $x2 $y2]
    }
  }
  return $faults
}

set tech [ord::get_db_tech]
set trunk_blocks {}
set trunks_rerouted {}
for {set round 1} {1} {incr round} {
  write_def $stage_dir/trunks.def
  set faults [trunk_layer_faults $stage_dir/trunks.def]
  puts "clock trunks: round $round, [llength $faults] pieces off the trunk layers: $faults"
  if {$faults eq {}} {
    break
  }
  if {$round > 8} {
    error "clock trunks: wire off the trunk layers after 8 rounds"
  }
  global_route -start_incremental
  foreach fault $faults {
    lassign $fault name layer x1 y1 x2 y2
    lappend trunk_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {round(($x1 - 0.05) * $dbu)}] [expr {round(($y1 - 0.05) * $dbu)}] \
      [expr {round(($x2 + 0.05) * $dbu)}] [expr {round(($y2 + 0.05) * $dbu)}]]
    lappend trunks_rerouted $name
  }
  set trunks_rerouted [lsort -unique $trunks_rerouted]
  foreach fault $faults {
    set wire [[$block findNet [lindex $fault 0]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set first_nets {}
  if {[info exists trunk_first_option]} {
    set first_nets [list $trunk_first_option $trunks_rerouted]
  }
  detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) -verbose 1 {*}$first_nets
}
foreach obstruction $trunk_blocks {
  odb::dbObstruction_destroy $obstruction
}
file delete $stage_dir/trunks.def
puts "clock trunks: [llength $trunks_rerouted] nets routed again: $trunks_rerouted"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
