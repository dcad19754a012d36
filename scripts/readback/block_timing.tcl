set_thread_count $::env(NUM_CORES)
set out_dir $::env(READBACK_OUT)
set sdc_file $::env(READBACK_SDC)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_db $::env(READBACK_DB)
read_sdc $sdc_file
read_spef $::env(READBACK_SPEF)

report_worst_slack -max
report_worst_slack -min

# clock arrival at the reference pins of the port delays
set text [read [open $sdc_file]]
set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set out [open $out_dir/reference_pins.txt w]
foreach option $reference_pins {
  regexp {\{([^\}]+)\}} $option -> name
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    puts "FAIL: reference pin $name not found"
    exit 1
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts "FAIL: reference pin $name has [llength $clocks] clocks"
    exit 1
  }
  set row [list $name [get_name $clocks] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  puts $out [join $row " "]
  puts "reference pin $row"
}
close $out

# startpoints of every output's fan-in, one line an output with its pins after a tab
set out [open $out_dir/launches.txt w]
foreach port [all_outputs] {
  set starts [get_fanin -to $port -startpoints_only -flat]
  puts $out [join [concat [list [get_full_name $port]] [lmap pin $starts {get_full_name $pin}]] "\t"]
}
close $out
puts "launches: [llength [all_outputs]] outputs"

source [file dirname [info script]]/port_groups.tcl
report_port_groups $out_dir

# the same without clock reconvergence pessimism removal, which no model can give
set sta_crpr_enabled 0
report_port_groups $out_dir _without_crpr
