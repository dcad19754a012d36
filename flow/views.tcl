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

# timing model of one corner and side
# Each model runs in a session of its own, because with several corners loaded the model
# takes the slow clock-to-output for every corner. The late model serves a top's setup and the
# early one its hold. The model writer puts the session's derates on the setup and hold arcs
# only and writes the clock-to-output and clock tree arcs underated, so its file goes to raw/
# and the derate step of make views writes the model from it.
set side $::env(VIEW_SIDE)
if {$side ni {late early}} {
  puts "Error: VIEW_SIDE is $side, not late or early"
  exit 1
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $final_dir/$::env(DESIGN_NAME).odb
read_sdc $view_dir/$::env(DESIGN_NAME).model.sdc
read_spef $final_dir/$::env(DESIGN_NAME).spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(DESIGN_NAME)_${view}_$side -cell_name $::env(DESIGN_NAME) \
  $view_dir/raw/$::env(DESIGN_NAME)_${view}_$side.lib
