# worst setup path of each known hard path of the core clock, on a placed or routed database
set stage_dir $::env(HARD_PATHS_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $stage_dir/$::env(DESIGN_NAME).odb
set ::clock_tree_built [info exists ::env(HARD_PATHS_SPEF)]
read_sdc $::env(FUNC_SDC)
source $::env(SET_RC_TCL)
if {[info exists ::env(HARD_PATHS_SPEF)]} {
  set_propagated_clock [all_clocks]
  read_spef $::env(HARD_PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

# name, then the options that select the paths
set hard_paths {
  lane_product    {-to [get_pins -hierarchical u_sim_array.lane*.u_lane.product_held*/D]}
  key_normalizer  {-to [get_pins -hierarchical u_key_norm.*/D]}
  list_count_nout {-from [get_pins -hierarchical u_topr.list_count*/CLK] -to [get_pins -hierarchical u_merge.n_out*/D]}
  wr_ready_pending {-from [get_ports act_wr_ready] -to [get_pins -hierarchical u_merge.u_request.pending*/D]}
  selector        {-to [get_pins -hierarchical u_topr.*/D]}
}
foreach {name selection} $hard_paths {
  set paths [eval find_timing_paths -path_delay max -group_path_count 1 $selection]
  if {[llength $paths] == 0} {
    puts "hard path $name: no path found"
    continue
  }
  set path [lindex $paths 0]
  puts [format "hard path %-16s slack %7.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  eval [list report_checks -path_delay max -fields {slew capacitance fanout}] $selection
}
