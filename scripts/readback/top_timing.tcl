set_thread_count $::env(NUM_CORES)
set out_dir $::env(READBACK_OUT)
set script_dir [file dirname [info script]]
file mkdir $out_dir

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(READBACK_LEF)

# models
# The late model times setup and the late delays, the early model hold and the early delays.
read_liberty -max $::env(READBACK_LATE)
read_liberty -min $::env(READBACK_EARLY)
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $script_dir/tmu_readback_top.v
link_design tmu_readback_top

# abstract against model
# The abstract, the model and the instance must have the same signal pins, and each pin of
# the instance must reach the top port of its name.
set lef_pins {}
foreach mterm [[[ord::get_db] findMaster tmu] getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    lappend lef_pins [$mterm getName]
  }
}
set model_pins [lsort -unique [lmap port [get_lib_pins */tmu/*] {get_name $port}]]
set instance_pins {}
foreach pin [get_pins u_tmu/*] {
  set name [get_property $pin lib_pin_name]
  lappend instance_pins $name
  set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
  if {[llength $ports] != 1 || [get_full_name $ports] ne $name} {
    puts "FAIL: pin $name of u_tmu does not reach a top port of its name"
    exit 1
  }
}
set top_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
foreach {first second} [list lef_pins model_pins model_pins lef_pins model_pins instance_pins \
                          instance_pins model_pins top_ports model_pins model_pins top_ports] {
  set missing [lmap name [set $first] {expr {$name in [set $second] ? [continue] : $name}}]
  if {$missing ne {}} {
    puts "FAIL: [llength $missing] of $first not in $second, first [lrange $missing 0 4]"
    exit 1
  }
}
puts "pins: [llength $model_pins] alike in the abstract, the model, the instance and the top"

# floorplan
# The die follows the block's outline, grown by the margin, so that every block pin has a die
# edge facing it. Each corner of a rectilinear outline moves along both edges' outward normals.
proc grow_outline {points distance} {
  set count [llength $points]
  set area 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
  }
  set turn [expr {$area > 0 ? 1 : -1}]
  set grown {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points [expr {($index - 1 + $count) % $count}]] x0 y0
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
    set x [expr {$x1 + $distance * $turn * ([sign [expr {$y1 - $y0}]] + [sign [expr {$y2 - $y1}]])}]
    set y [expr {$y1 - $distance * $turn * ([sign [expr {$x1 - $x0}]] + [sign [expr {$x2 - $x1}]])}]
    lappend grown $x $y
  }
  return $grown
}
proc sign {value} {
  return [expr {$value > 0 ? 1 : ($value < 0 ? -1 : 0)}]
}

set margin 10.8
set master [[ord::get_db] findMaster tmu]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set outline {}
foreach point [string trim [read [open $::env(READBACK_DIE)]]] {
  lassign $point x y
  lappend outline [list [expr {$x / double($dbu) + $margin}] [expr {$y / double($dbu) + $margin}]]
}
set xs [lmap point $outline {lindex $point 0}]
set ys [lmap point $outline {lindex $point 1}]
if {abs([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] - $block_width) > 0.001
    || abs([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] - $block_height) > 0.001} {
  puts "FAIL: the block's outline does not fit the abstract's size $block_width by $block_height"
  exit 1
}
initialize_floorplan -die_area [grow_outline $outline $margin] \
  -core_area [grow_outline $outline [expr {$margin - 1.08}]] -site $::env(SITE)
source $::env(KIT_TRACKS)

# macro
place_macro -macro_name u_tmu -location [list $margin $margin] -orientation R0 -exact
set inst [[ord::get_db_block] findInst u_tmu]
set origin [$inst getOrigin]
puts "u_tmu at [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}], [$inst getOrient], [$inst getPlacementStatus]"
if {[$inst getOrient] ne "R0"} {
  puts "FAIL: u_tmu is placed [$inst getOrient]"
  exit 1
}

# top pins beside the block's pins
place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -notch_edges
write_def $out_dir/tmu_readback_top.def

# block constraints
# The block's SDC is read in a safe interpreter that keeps the clocks, port delays, loads,
# drivers and derates and passes over the rest. Exceptions stay inside the model. Drivers do
# not, because the model was written without them, so a top that compares with the block
# drives its ports with the block's own driving cells.
set reference_arrival {}
foreach line [split [string trim [read [open $::env(READBACK_REFERENCE_PINS)]]] "\n"] {
  lassign $line name clock early late
  dict set reference_arrival $name [list $clock $early $late]
}

set clocks {}
set uncertainties {}
set derates {}
set delays {}
set loads {}
set drivers {}
proc record_clock {args} {
  lappend ::clocks $args
}
proc record_uncertainty {args} {
  lappend ::uncertainties $args
}
proc record_derate {args} {
  lappend ::derates $args
}
proc record_delay {direction args} {
  lappend ::delays [concat $direction $args]
}
proc record_load {args} {
  lappend ::loads $args
}
proc record_driver {args} {
  lappend ::drivers $args
}
proc object_names {args} {
  return [lindex $args end]
}
set block_sdc [interp create -safe]
$block_sdc eval {proc unknown {args} {}}
foreach command {get_ports get_pins get_clocks} {
  $block_sdc alias $command object_names
}
$block_sdc alias create_clock record_clock
$block_sdc alias set_clock_uncertainty record_uncertainty
$block_sdc alias set_timing_derate record_derate
$block_sdc alias set_input_delay record_delay input
$block_sdc alias set_output_delay record_delay output
$block_sdc alias set_load record_load
$block_sdc alias set_driving_cell record_driver
$block_sdc eval [read [open $::env(READBACK_BLOCK_SDC)]]
interp delete $block_sdc

# clocks
# The model's arcs already hold the block's clock tree, and the top adds no wire, so the
# propagated clocks arrive at the macro at the edge, or after the clock port's driving cell.
foreach clock $clocks {
  if {![regexp {^-name (\S+) -period (\S+) \{?(\S+?)\}?$} $clock -> name period port]} {
    puts "FAIL: clock not understood: create_clock $clock"
    exit 1
  }
  create_clock -name $name -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# The model leaves the clock uncertainty out of its checks, so the top sets the block's own.
foreach uncertainty $uncertainties {
  if {![regexp {^(-setup|-hold) (\S+) \{?(\S+?)\}?$} $uncertainty -> check value clock]} {
    puts "FAIL: uncertainty not understood: set_clock_uncertainty $uncertainty"
    exit 1
  }
  set_clock_uncertainty $check $value [get_clocks $clock]
}

# port delays
# A delay from a reference pin inside the block counts from the clock's arrival there, so the
# top adds that arrival to input delays and takes it off output delays.
set count 0
foreach delay $delays {
  set direction [lindex $delay 0]
  set ports [lindex $delay end]
  set value {}
  set clock {}
  set reference {}
  set edges {}
  set bounds {}
  set options [lrange $delay 1 end-1]
  for {set index 0} {$index < [llength $options]} {incr index} {
    set option [lindex $options $index]
    switch -- $option {
      -clock { set clock [lindex $options [incr index]] }
      -reference_pin { set reference [lindex $options [incr index]] }
      -min - -max { lappend bounds [string range $option 1 end] }
      -rise - -fall - -clock_fall { lappend edges $option }
      -add_delay {}
      default {
        if {$value ne {} || ![string is double -strict $option]} {
          puts "FAIL: port delay not understood: $delay"
          exit 1
        }
        set value $option
      }
    }
  }
  if {$value eq {} || $clock eq {}} {
    puts "FAIL: port delay without a value or clock: $delay"
    exit 1
  }
  if {$bounds eq {}} {
    set bounds {min max}
  }
  foreach bound $bounds {
    set shift 0.0
    if {$reference ne {}} {
      if {![dict exists $reference_arrival $reference]} {
        puts "FAIL: no clock arrival for reference pin $reference"
        exit 1
      }
      lassign [dict get $reference_arrival $reference] reference_clock early late
      if {$reference_clock ne $clock} {
        puts "FAIL: reference pin $reference is clocked by $reference_clock, not $clock"
        exit 1
      }
      if {$direction eq "input"} {
        set shift [expr {$bound eq "max" ? $late : $early}]
      } else {
        set shift [expr {$bound eq "max" ? -$early : -$late}]
      }
    }
    set_${direction}_delay [expr {$value + $shift}] -clock $clock -$bound {*}$edges -add_delay [get_ports $ports]
    incr count
  }
}
puts "port delays: $count set from [llength $delays] lines of the block's SDC"

# loads
foreach load $loads {
  if {[llength $load] != 3 || [lindex $load 0] ne "-pin_load"} {
    puts "FAIL: load not understood: set_load $load"
    exit 1
  }
  set_load -pin_load [lindex $load 1] [get_ports [lindex $load 2]]
}
puts "loads: [llength $loads] ports"

# drivers
# The library is left to the cell's name, since the SDC names the slow corner's.
foreach driver $drivers {
  set port [lindex $driver end]
  set options [lrange $driver 0 end-1]
  if {[llength $options] % 2 != 0} {
    puts "FAIL: driver not understood: set_driving_cell $driver"
    exit 1
  }
  set kept {}
  foreach {option value} $options {
    switch -- $option {
      -library {}
      -lib_cell - -pin - -input_transition_rise - -input_transition_fall { lappend kept $option $value }
      default {
        puts "FAIL: driver not understood: set_driving_cell $driver"
        exit 1
      }
    }
  }
  set_driving_cell {*}$kept [get_ports $port]
}
puts "drivers: [llength $drivers] ports"

# derates at the top
# READBACK_TOP_DERATES=instance puts the block's global derates on the delay arcs of the
# instance alone, as release 4.1's underated models needed. With every, they are set as the
# block's SDC writes them, so that they also reach the top's driving cells, which the block
# derates as well. Derates on the SRAM cells name cells inside the model, which the safe
# interpreter reads as an empty object, and are passed over. With global, they are set as with
# every, and the model's cell takes a derate of 1.0, as the integration notes ask of a top that
# derates globally.
set top_derates $::env(READBACK_TOP_DERATES)
if {$top_derates ni {none instance every global}} {
  puts "FAIL: READBACK_TOP_DERATES is $top_derates, not none, instance, every or global"
  exit 1
}
if {$top_derates ne "none"} {
  set count 0
  foreach derate $derates {
    if {[lindex $derate end] eq {}} {
      continue
    }
    if {[llength $derate] != 2 || [lindex $derate 0] ni {-early -late}} {
      puts "FAIL: derate not understood: set_timing_derate $derate"
      exit 1
    }
    if {$top_derates eq "instance"} {
      set_timing_derate -cell_delay {*}$derate [get_cells u_tmu]
      puts "derate: set_timing_derate -cell_delay $derate \[get_cells u_tmu\]"
    } else {
      set_timing_derate {*}$derate
      puts "derate: set_timing_derate $derate"
    }
    incr count
  }
  if {$count != 2} {
    puts "FAIL: $count global derates in the block's SDC, not one early and one late"
    exit 1
  }
  if {$top_derates eq "global"} {
    set model_cells [get_lib_cells */tmu]
    if {[llength $model_cells] != 2} {
      puts "FAIL: [llength $model_cells] model cells tmu, not the late and the early one"
      exit 1
    }
    foreach side {-early -late} {
      set_timing_derate -cell_delay $side 1.0 $model_cells
    }
    puts "derate: set_timing_derate -cell_delay -early and -late 1.0 \[get_lib_cells */tmu\]"
  }
}
write_sdc $out_dir/tmu_readback_top.sdc

# timing with ideal wires
# No parasitics are read or estimated, so every top net is timed without wire.
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency
source $script_dir/port_groups.tcl
report_port_groups $out_dir
