# scan_en in the shift mode at one corner, from the routed database and its hand-off constraints
# The window is what the port may take: the latest arrival is the budget plus the setup slack, the
# earliest the -min delay less the hold slack, both from the mean clock arrival at the registers.
set corner $::env(SCAN_EN_CORNER)
set final_dir $::env(SCAN_EN_FINAL)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {$corner ni {SS FF}} {
  puts "FAIL: scan_en timing: corner $corner is neither SS nor FF"
  exit 1
}
set libs [expr {$corner eq "SS" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $final_dir/$::env(DESIGN_NAME).odb
read_sdc $::env(SCAN_EN_SDC)
read_spef $final_dir/$::env(DESIGN_NAME).spef

set port [get_ports scan_en]
set failures 0
foreach clock {clk hclk} {
  set row [list $corner $clock]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      puts "FAIL: scan_en timing: no $check path from scan_en to $clock at $corner"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    set input [expr {$check eq "setup" ? $::env(SCAN_EN_MAX_PS) : $::env(SCAN_EN_MIN_PS)}]
    set edge [expr {$check eq "setup" ? $input + $slack : $input - $slack}]
    lappend row $check [format %.1f $slack] [format %.1f $edge] $pin
  }
  if {[llength $row] == 10} {
    puts "scan_en [join $row { }]"
  }
}
if {$failures > 0} {
  exit 1
}
