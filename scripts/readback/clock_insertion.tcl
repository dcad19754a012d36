set_thread_count $::env(NUM_CORES)
set out_dir $::env(READBACK_OUT)
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_db $::env(READBACK_DB)
read_sdc $::env(READBACK_SDC)
read_spef $::env(READBACK_SPEF)

# nominal insertion delay
# The model writer times the clock tree path arcs without derates and without a driving cell on
# the clock ports, so the block is timed the same way, with the clock ports' transition set to
# each point of the arcs' axis in turn.
unset_timing_derate
set clock_ports [get_ports $::env(READBACK_CLOCK_PORTS)]
set out [open $out_dir/insertion.txt w]
puts $out "registers [llength [all_registers -clock_pins]]"
foreach clock [all_clocks] {
  puts $out "sinks [get_name $clock] [llength [all_registers -clock [get_name $clock] -clock_pins]]"
}
foreach transition $::env(READBACK_TRANSITIONS) {
  set_input_transition $transition $clock_ports
  with_output_to_variable text {
    report_clock_latency -include_internal_latency -digits 4
  }
  puts $out "transition $transition"
  puts $out $text
}
close $out
puts "insertion: [llength $::env(READBACK_TRANSITIONS)] transitions"
