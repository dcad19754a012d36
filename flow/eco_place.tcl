set stage_dir $::env(FLOW_BUILD)/eco_place
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/patch/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

proc read_lines {path} {
  set stream [open $path]
  set lines {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $stream
  return $lines
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

remove_fillers
set eco_touched_nets {}

# unchanged cells stay where they are
set eco_added [dict create]
foreach name [read_lines $::env(FLOW_BUILD)/patch/added.txt] {
  dict set eco_added $name 1
}
set eco_locked {}
foreach inst [$block getInsts] {
  if {![dict exists $eco_added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend eco_locked $inst
  }
}
set eco_start_places [dict create]
foreach inst [$block getInsts] {
  dict set eco_start_places [$inst getName] [$inst getLocation]
}

# new cells near their drivers and loads
# Nets with many pins (clocks, scan enable, resets) would pull every cell to the middle, so
# only nets of up to 16 pins count at first.
set eco_new_insts {}
dict for {name -} $eco_added {
  lappend eco_new_insts [$block findInst $name]
}
# A cell whose nets all have more pins takes the wider nets in a second pass, the clock and
# scan enable nets aside.
foreach {pin_limit rounds} {16 6 1000 6} {
 for {set round 0} {$round < $rounds} {incr round} {
  foreach inst $eco_new_insts {
    if {$pin_limit > 16 && [$inst getPlacementStatus] ne "NONE"} {
      continue
    }
    set near_xs {}
    set near_ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $pin_limit
          || [$net getSigType] in {CLOCK SCAN} || [$net getName] eq "scan_en"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [center $neighbour] x y
        lappend near_xs $x
        lappend near_ys $y
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          lappend near_xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend near_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {[llength $near_xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathfunc::double [expr [join $near_xs +]]] / [llength $near_xs])}]
    set y [expr {round([tcl::mathfunc::double [expr [join $near_ys +]]] / [llength $near_ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
 }
}
foreach inst $eco_new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "eco: [$inst getName] has no placed neighbour"
  }
}

# The router starts from every cell placed. What changes from here on is routed at the end.
global_route -start_incremental

# new flops on the nearest leaf net of their clock
# A leaf net is one that a clock buffer drives into register clock pins, below the net that
# the patch connected the flop to (the clock port, or a clock gate's output).
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr sinks
      }
    }
    if {$sinks > 0 && [driver_of $net] ne "" && ![dict exists $::eco_added [[[driver_of $net] getInst] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

set eco_new_flops {}
foreach inst $eco_new_insts {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend eco_new_flops $inst
  }
}
set clock_moves 0
foreach flop $eco_new_flops {
  set clock_pin [$flop findITerm CLK]
  set source [$clock_pin getNet]
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaves $source] {
    lassign [center [[driver_of $leaf] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no leaf net below [$source getName] for [$flop getName]"
  }
  $clock_pin disconnect
  $clock_pin connect $best
  lappend eco_touched_nets [$best getName]
  incr clock_moves
  puts "eco: [$flop getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its buffer"
}

# scan enable of the new flops from the tree, at the nearest start flop
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $eco_added [$inst getName]]} {
    lappend start_flops [list {*}[center $inst] $inst]
  }
}
foreach flop $eco_new_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach item $start_flops {
    lassign $item flop_x flop_y other
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set enable_pin [$flop findITerm SE]
  $enable_pin disconnect
  $enable_pin connect [[$best findITerm SE] getNet]
  lappend eco_touched_nets [[[$best findITerm SE] getNet] getName]
}

# new flops into the chains of their clock domain, on the shortest chains
set chains {}
set chain_clocks {}
set first_stages {}
set section ""
foreach line [read_lines $::env(FLOW_BUILD)/start/scan_chains.txt] {
  set words [split $line]
  if {[lindex $words 0] eq "chain"} {
    lappend chains {}
    lappend chain_clocks [lindex $words 3]
    set section chain
  } elseif {[lindex $words 0] eq "first_stages"} {
    set section first
  } elseif {$section eq "chain"} {
    lset chains end [concat [lindex $chains end] [list $line]]
  } else {
    lappend first_stages $line
  }
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [[driver_of $net] getInst]
    set master [[$driver getMaster] getName]
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  error "eco: no clock port behind [$flop getName]"
}

proc net_of_output {inst} {
  global block
  set iterm [$inst findITerm QN]
  return [$iterm getNet]
}

set stitched 0
foreach flop $eco_new_flops {
  set domain [clock_domain $flop]
  set candidates {}
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex $chain_clocks $index] eq $domain} {
      lappend candidates [list [llength [lindex $chains $index]] $index]
    }
  }
  if {[llength $candidates] == 0} {
    error "eco: no chain on $domain for [$flop getName]"
  }
  set chain [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 1]
  set members [lindex $chains $chain]

  # after the nearest flop of the chain, never after its last
  lassign [center $flop] x y
  set best -1
  set best_distance 0
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    lassign [center [$block findInst [lindex $members $position]]] member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  set before [$block findInst [lindex $members $best]]
  set after [$block findInst [lindex $members [expr {$best + 1}]]]
  set link [net_of_output $before]
  set scan_in [$flop findITerm SI]
  $scan_in disconnect
  $scan_in connect $link
  set after_in [$after findITerm SI]
  $after_in disconnect
  $after_in connect [net_of_output $flop]
  lappend eco_touched_nets [$link getName] [[net_of_output $flop] getName]
  lset chains $chain [linsert $members [expr {$best + 1}] [$flop getName]]
  incr stitched
}
set report [open $stage_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  puts $report "chain $chain clock [lindex $chain_clocks $chain] length [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  foreach name $members {
    puts $report "  $name"
  }
}
puts $report "first_stages [llength $first_stages]"
foreach name $first_stages {
  puts $report "  $name"
}
close $report
set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "eco: $stitched new flops stitched, chain lengths $lengths"

# legal sites for the new cells
source $::env(RULES_DIR)/padding.tcl
detailed_placement

# timing of the new logic
# The patch brings the cells that synthesis chose for an estimate of its own layout. Only new
# cells are sized and only new or touched nets buffered: every start cell is kept as it is.
foreach inst $eco_locked {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
with_scan_enable_free {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
foreach inst $eco_locked {
  $inst setDoNotTouch 0
}
# repair adds, removes and rebuilds new cells, so the list is taken again
set repair_cells 0
set eco_new_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $eco_start_places $name]} {
    dict set eco_added $name 1
    incr repair_cells
  }
  if {[dict exists $eco_added $name]} {
    lappend eco_new_insts $inst
  }
}
puts "eco: $repair_cells cells added by repair, [llength $eco_new_insts] new cells in all"

# spare cells
source $::env(FLOW_DIR)/spares.tcl
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_start_places $name] && ![dict exists $eco_added $name]
      && [dict get $eco_start_places $name] ne [$inst getLocation]} {
    puts "eco: [$inst getName] moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved unchanged cells moved"
}
foreach inst $eco_locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed lose their wires and are routed again
set eco_touched_nets [concat $eco_touched_nets [read_lines $::env(FLOW_BUILD)/patch/touched_nets.txt]]
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend eco_touched_nets [$net getName]
    }
  }
}
set rerouted 0
set stream [open $stage_dir/rerouted_nets.txt w]
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # a pin taken off and put back marks the net for the incremental route
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  puts $stream $name
  incr rerouted
}
close $stream
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

set stream [open $stage_dir/new_cells.txt w]
foreach inst $eco_new_insts {
  puts $stream [$inst getName]
}
close $stream

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
