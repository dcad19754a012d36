set report [open $stage_dir/timing.txt w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "setup_target_ps $::env(SETUP_TARGET_PS)"

# worst paths by endpoint, for the RTL owners
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 [expr {$dot - 1}]]
}
puts $report [format "%-9s %-6s %-12s %-60s %s" slack_ps depth unit endpoint startpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(WORST_PATHS) \
    -endpoint_path_count 1 -sort_by_slack] {
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set instances {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} {
      continue
    }
    lappend instances [regsub {/[^/]*$} $pin_name {}]
  }
  set depth [expr {[llength [lsort -unique $instances]] - 1}]
  set end_name [get_full_name $end_pin]
  puts $report [format "%-9.1f %-6d %-12s %-60s %s" [get_property $path_end slack] $depth \
    [unit_of $end_name] $end_name [get_full_name $start_pin]]
}
close $report

report_design_area
report_worst_slack -max
report_tns
