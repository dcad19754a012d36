# A sink's latency is the mean of its early and late arrival, so that the derates cancel, and
# the insertion delay is the latest late arrival.

set report_db $::env(CLOCK_REPORT_DB)
set parasitics $::env(CLOCK_REPORT_PARASITICS)
set clock_name $::env(CLOCK_REPORT_CLOCK)
set skew_limit $::env(CLOCK_SKEW_LIMIT_PS)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT_PS)
set pin_slew_limit $::env(CLOCK_PIN_SLEW_LIMIT_PS)
if {![string is double -strict $pin_slew_limit]} {
  puts "FAIL: the clock-pin slew limit '$pin_slew_limit' is not a number"
  exit 1
}
set failures {}

if {![file exists $report_db]} {
  puts "FAIL: no database $report_db"
  exit 1
}
set load_from $report_db
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

# parasitics: a SPEF of the routed design, or estimates for a placed one
if {$parasitics eq "estimate"} {
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef $parasitics
} else {
  puts "FAIL: no parasitics $parasitics"
  exit 1
}

# sinks: register and macro clock pins; clock gates pass the clock on and are no sinks
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
  }
  if {!$gate} {
    lappend sinks $pin
  }
}
if {[llength $sinks] == 0} {
  puts "FAIL: clock $clock_name reaches no register"
  exit 1
}

proc arrival {pin corner clock_name} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [list $early $late]
}

puts [format "%-6s %6s %6s %-44s %6s %-44s %7s %7s %9s %7s %9s %s" \
  corner sinks srams earliest_sink min_ps latest_sink max_ps skew_ps limit_ps insert_ps limit_ps result]
foreach corner {slow fast} {
  set count 0
  set macros 0
  set unclocked {}
  set low_name ""
  set high_name ""
  foreach pin $sinks {
    set times [arrival $pin $corner $clock_name]
    if {$times eq {}} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lassign $times early late
    set latency [expr {($early + $late) / 2.0}]
    set sink_latency($corner,[string map {\\ {}} [get_full_name [$pin instance]]]) $latency
    incr count
    if {[get_property [$pin instance] ref_name] in $::env(MACRO_MASTERS)} {
      incr macros
      if {![info exists macro_low] || $latency < $macro_low} {
        set macro_low $latency
      }
      if {![info exists macro_high] || $latency > $macro_high} {
        set macro_high $latency
      }
    }
    if {$low_name eq "" || $latency < $low} {
      set low $latency
      set low_name [get_full_name $pin]
    }
    if {$high_name eq "" || $latency > $high} {
      set high $latency
      set high_name [get_full_name $pin]
    }
    if {![info exists insertion] || $late > $insertion} {
      set insertion $late
    }
  }
  if {$unclocked ne {}} {
    lappend failures "$corner: [llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
  }
  set skew [expr {$high - $low}]
  set result PASS
  if {$skew > $skew_limit} {
    set result FAIL
    lappend failures "$corner: skew [format %.1f $skew] ps over $skew_limit ps"
  }
  if {$insertion > $insertion_limit} {
    set result FAIL
    lappend failures "$corner: insertion delay [format %.1f $insertion] ps over $insertion_limit ps"
  }
  puts [format "%-6s %6d %6d %-44s %6.1f %-44s %7.1f %7.1f %9s %7.1f %9s %s" \
    $corner $count $macros [string range $low_name 0 43] $low [string range $high_name 0 43] $high \
    $skew $skew_limit $insertion $insertion_limit $result]
  if {$macros > 0} {
    puts [format "%-6s SRAM clock pins from %.1f to %.1f ps" $corner $macro_low $macro_high]
  }
  unset -nocomplain insertion macro_low macro_high
}

# gated branches
# Each clock gate heads the branch of the sinks behind it: its place, the sinks that it clocks
# through buffers alone, the clock's arrival at the gate and the latency of those sinks.
puts [format "gated %-44s %8s %8s %6s %6s %9s %9s %9s" gate x_um y_um flops srams gate_ps sink_min sink_max]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [[ord::get_db_block] getInsts]] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set flops 0
  set srams 0
  set low ""
  set high ""
  set level {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend level [$iterm getNet]
    }
  }
  while {$level ne {}} {
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        set master_name [[$sink getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
          foreach output [$sink getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
          continue
        }
        set sink_name [string map {\\ {}} [$sink getName]]
        if {[info exists sink_latency(slow,$sink_name)]} {
          set latency $sink_latency(slow,$sink_name)
          if {$master_name in $::env(MACRO_MASTERS)} {
            incr srams
          } else {
            incr flops
          }
          if {$low eq "" || $latency < $low} {
            set low $latency
          }
          if {$high eq "" || $latency > $high} {
            set high $latency
          }
        }
      }
    }
    set level $next
  }
  set gate_times [arrival [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/CLK"] slow $clock_name]
  set gate_at [expr {$gate_times eq {} ? "-" : [format %.1f [expr {([lindex $gate_times 0] + [lindex $gate_times 1]) / 2.0}]]}]
  lassign [$inst getLocation] x y
  if {$low eq ""} {
    lappend failures "gate [$inst getName] clocks no timed sink"
    set low 0.0
    set high 0.0
  }
  puts [format "gated %-44s %8.2f %8.2f %6d %6d %9s %9.1f %9.1f" [string range [$inst getName] end-43 end] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $flops $srams $gate_at $low $high]
}

# clock-path slew
# Every pin of the clock network is read when the constraints limit clock-path slew.
set slew_limit ""
set sdc_text [read [open $::env(FUNC_SDC)]]
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)} $line -> slew_limit]} {
      puts "FAIL: clock-path slew limit not understood: $line"
      exit 1
    }
  }
}
set network {}
set level [list [[[ord::get_db_block] findBTerm $clock_name] getNet]]
while {$level ne {}} {
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      lappend network [$iterm getName /]
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|ICG|INV|CKINV)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
            lappend network [$output getName /]
          }
        }
      }
    }
  }
  set level $next
}

proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {$values eq {}} {
    return ""
  }
  return [tcl::mathfunc::max {*}$values]
}

foreach corner {slow fast} {
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  foreach pin $sinks {
    set slew [worst_slew $pin $corner]
    if {$slew ne "" && $slew > $worst_sink} {
      set worst_sink $slew
    }
  }
  set over 0
  foreach name $network {
    set slew [worst_slew [get_pins $name] $corner]
    if {$slew eq ""} {
      lappend failures "$corner: no slew at $name"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      incr over
    }
  }
  puts [format "%-6s worst slew at a sink %.1f ps (limit %s ps)" $corner $worst_sink $pin_slew_limit]
  if {$worst_sink > $pin_slew_limit} {
    lappend failures "$corner: worst slew at a sink [format %.1f $worst_sink] ps over the clock-pin limit of $pin_slew_limit ps"
  }
  if {$slew_limit eq ""} {
    puts [format "%-6s clock network: %d pins, worst slew %.1f ps at %s (no clock-path limit in the constraints)" \
      $corner [llength $network] $worst $worst_pin]
  } else {
    puts [format "%-6s clock network: %d pins, worst slew %.1f ps at %s, %d over %s ps" \
      $corner [llength $network] $worst $worst_pin $over $slew_limit]
    if {$over > 0} {
      lappend failures "$corner: $over clock pins over the slew limit of $slew_limit ps"
    }
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {$failures ne {}} {
  exit 1
}
puts "clock report: PASS"
