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

# placement regions
# The registers of the late port paths are held beside their pins, and their logic follows them:
# the gather stream and the key handshake in the band between the bank groups on the left edge,
# and the write request under the notch's horizontal edge by the inside corner. The reset
# synchronizer stands at the inside corner too, beside rst_n and the root of the clock tree,
# where the clock gates whose enables it forces on are placed.
# Each box is in um, and each region holds the registers that its patterns name.
set placement_regions {
  gather_stream {2.16 47.52 44.0 56.0}    {u_merge.u_stream.*}
  key_handshake {2.16 56.0 44.0 69.84}    {u_key_norm.key_ready* u_key_norm.busy* u_key_norm.beat_count* u_key_norm.beat_valid* u_key_norm.key_error*}
  write_request {154.5 55.25 191.5 78.03} {u_merge.u_request.*}
  reset_sync    {146.5 69.25 153.9 78.03} {u_reset_sync.*}
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name box patterns} $placement_regions {
  set region [odb::dbRegion_create $block $name]
  lassign $box x_low y_low x_high y_high
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "place: region $name holds no register"
  }
  puts "place: region $name holds $members registers"
}

# first placement, only to order the scan chains
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED) -skip_routability
source $::env(FLOW_DIR)/scan_stitch.tcl

# timing-driven placement
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
buffer_ports
source $::env(FLOW_DIR)/port_buffers.tcl
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
estimate_parasitics -placement
with_mode_ports_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
place_port_ties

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
