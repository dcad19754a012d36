# figures of a stage for the run table, and the timing reports beside them
proc write_stage_figures {stage_dir} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set out [open $stage_dir/figures.txt w]
  puts $out "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $out "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $out "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $out "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
  puts $out "cells $cells"
  puts $out "cell_area_um2 [format %.1f $area]"
  close $out

  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $stage_dir/setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $stage_dir/hold.rpt
  report_clock_skew > $stage_dir/clock_skew.rpt
  report_clock_skew -hold >> $stage_dir/clock_skew.rpt
  report_clock_latency > $stage_dir/clock_latency.rpt
  with_mode_ports_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
  }
}
