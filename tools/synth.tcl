# arguments are key=value words, and lists are separated by commas
set options [dict create vt LVT hierarchy flat effort medium param {} reset {}]
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: cannot read the argument '$word'"
  }
  dict set options $key [split $value ,]
}
foreach key {top out sdc rtl} {
  if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# slow corner libraries
# the first file sets the time unit (ps), and the macro views come last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_tags [dict get $options vt]
if {"RVT" ni $vt_tags} {
  # the clock gate wrapper instantiates the RVT gate, so its library is read whatever the mix
  set seq_only RVT
} else {
  set seq_only {}
}
foreach vt $vt_tags {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach vt $seq_only {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram_256x128 fakeram7_128x64 fakeram7_256x32}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# wires
set suffix [dict create LVT L RVT R SLVT SL]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef -library $platform/lef/asap7sc7p5t_28_[dict get $suffix $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef -library $platform/lef/$macro.lef
}

# cells
# the platform bars the fractional drives, scan flops and clock gates. flops without a scan
# twin (DFFHQx4, DFFLQx4, the set-reset flop) and latches are barred too, because every flop
# is swapped for a scan flop after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_thread_count 4

# registers
# stored values keep their polarity and every register of the source keeps its flop, so the
# netlist pairs register by register with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength [dict get $options reset]]} {
  set_reset_inputs [dict get $options reset]
}

# a build with hierarchy=units groups the cells by module for counting, and is not the netlist of the flow
if {[dict get $options hierarchy] eq "units"} {
  set_keep_hierarchy -all -across
}

# design
set rtl_options [list -top $top]
foreach parameter [dict get $options param] {
  lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}[dict get $options rtl]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# the port budgets count from the mean clock arrival at the registers, so the clocks are taken
# to arrive there with no estimated tree in front of the port paths
set_clock_latency 0 [all_clocks]

# clock gates are instantiated through the wrapper and stay as they are
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort [dict get $options effort] -stages $out/stages -removed $out/removed.txt

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv

# netlist
if {[dict get $options hierarchy] eq "units"} {
  write_netlist -flat -paths $out/$top.synth.v
} else {
  write_netlist $out/$top.synth.v
}
