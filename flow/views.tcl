set_thread_count $::env(NUM_CORES)

set final_dir $::env(FLOW_BUILD)/final
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# abstract
if {$view eq "abstract"} {
  read_db $final_dir/$::env(DESIGN_NAME).odb
  write_abstract_lef $view_dir/$::env(DESIGN_NAME).raw.lef
  set die_file [open $view_dir/die_polygon.txt w]
  puts $die_file [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  close $die_file
  exit
}

# timing view of one corner
# Each corner runs in a session of its own, because with several corners loaded the model
# takes the slow clock-to-output for every corner.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $final_dir/$::env(DESIGN_NAME).odb
read_sdc $view_dir/$::env(DESIGN_NAME).model.sdc
read_spef $final_dir/$::env(DESIGN_NAME).spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_$view -cell_name $::env(DESIGN_NAME) \
  $view_dir/$::env(DESIGN_NAME)_$view.lib
