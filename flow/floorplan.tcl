set_thread_count $::env(NUM_CORES)
set stage_dir $::env(FLOW_BUILD)/floorplan
file mkdir $stage_dir

# kit and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc um {value} {
  return [format %.3f $value]
}

# area of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# fixed L outline
# the notch takes the top right quarter of the core, whose height is an even number of rows
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set height_rows [expr {$core_height / $row_height}]
if {abs($height_rows - 2 * round($height_rows / 2)) > 1e-6} {
  error "floorplan: CORE_HEIGHT $core_height is not an even number of $row_height um rows"
}
set margin $::env(CORE_MARGIN)
set notch_x [expr {$margin + $core_width / 2}]
set notch_y [expr {$margin + $core_height / 2}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_notch_x [expr {$notch_x + $margin}]
set die_notch_y [expr {$notch_y + $margin}]

set core_polygon [list \
  [um $margin] [um $margin] \
  [um [expr {$margin + $core_width}]] [um $margin] \
  [um [expr {$margin + $core_width}]] [um $notch_y] \
  [um $notch_x] [um $notch_y] \
  [um $notch_x] [um [expr {$margin + $core_height}]] \
  [um $margin] [um [expr {$margin + $core_height}]]]
set die_polygon [list \
  0 0 \
  [um $die_width] 0 \
  [um $die_width] [um $die_notch_y] \
  [um $die_notch_x] [um $die_notch_y] \
  [um $die_notch_x] [um $die_height] \
  0 [um $die_height]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $::env(SITE)
source $::env(RULES_DIR)/tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set l_core_area [expr {$core_width * $core_height * 0.75}]
set outline [open $stage_dir/outline.txt w]
puts $outline "cell_area_um2 [um $cell_area]"
puts $outline "macro_area_um2 [um $macro_area]"
puts $outline "core_width_um [um $core_width]"
puts $outline "core_height_um [um $core_height]"
puts $outline "l_core_area_um2 [um $l_core_area]"
puts $outline "utilization [format %.4f [expr {($cell_area + $macro_area) / $l_core_area}]]"
puts $outline "die_polygon $die_polygon"
puts $outline "core_polygon $core_polygon"
close $outline
puts "outline: H [um $core_height] W [um $core_width] L core [um $l_core_area] um2"

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

source $::env(FLOW_DIR)/pdn.tcl

# reserved tracks
# Every fourth track of M6 and M7 belongs to the routes over the block. The tracks are already
# left out of the pattern; a blockage of wire width on each line also stops wrong-way jogs and
# via landings there.
source $::env(RULES_DIR)/reserved.tcl
set tech [ord::get_db_tech]
set reserved_count 0
foreach reserved $reserved_tracks {
  lassign $reserved layer_name axis first pitch
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set position [expr {round($first * $dbu)}]
  set step [expr {round($pitch * $dbu)}]
  if {$axis eq "x"} {
    set limit [expr {round($die_width * $dbu)}]
  } else {
    set limit [expr {round($die_height * $dbu)}]
  }
  while {$position < $limit} {
    if {$axis eq "x"} {
      set top [expr {$position < round($die_notch_x * $dbu) ? round($die_height * $dbu) : round($die_notch_y * $dbu)}]
      odb::dbObstruction_create $block $layer [expr {$position - $half}] 0 [expr {$position + $half}] $top
    } else {
      set right [expr {$position < round($die_notch_y * $dbu) ? round($die_width * $dbu) : round($die_notch_x * $dbu)}]
      odb::dbObstruction_create $block $layer 0 [expr {$position - $half}] $right [expr {$position + $half}]
    }
    incr reserved_count
    set position [expr {$position + $step}]
  }
}
puts "reserved tracks: $reserved_count blockages on [llength $reserved_tracks] layers"

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog $stage_dir/$::env(DESIGN_NAME).v
