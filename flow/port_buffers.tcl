# buffers at the pins
# buffer_ports leaves out the inputs held by case analysis, so those get their buffer here. Each
# port buffer then takes the free sites nearest its pin and is fixed there before the timed
# placement, so that the port registers come to it and no step moves it. The port nets are kept
# as they are, so that no repair puts a cell between pin and buffer or removes the buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports $::env(CLOCK_PORTS)
set buffer_gap_sites 1
set search_um 3.0

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  return $loads
}

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# buffer master of the ports
set buffer_master ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [port_loads $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set buffer_master [[[lindex $loads 0] getInst] getMaster]
    break
  }
}
if {$buffer_master eq ""} {
  error "port buffers: no input port has a buffer after buffer_ports"
}

# inputs without a buffer
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [port_loads $net]
  if {$loads eq {}} {
    continue
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell [$buffer_master getName] \
    -buffer_name port_buffer_$added -net_name port_net_$added
  puts "port buffers: [$bterm getName] buffered, [llength $loads] loads"
  incr added
}

# occupied spans of each row
# Macros count with their halo, and fixed cells and hard blockages as they are.
set rows {}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict set row_spans [$box yMin] {}
}

proc occupy {x_low y_low x_high y_high} {
  global rows row_spans
  foreach entry $rows {
    lassign $entry row r_x_low r_y_low r_x_high r_y_high
    if {$y_low < $r_y_high && $y_high > $r_y_low} {
      dict lappend row_spans $r_y_low [list $x_low $x_high]
    }
  }
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
  set block_master [[$inst getMaster] isBlock]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && !$block_master} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {$block_master ? $halo : 0}]
  occupy [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc span_free {row_y x_low x_high} {
  foreach span [dict get $::row_spans $row_y] {
    lassign $span s_low s_high
    if {$x_low < $s_high && $x_high > $s_low} {
      return 0
    }
  }
  return 1
}

# cell pin position in a row of the given orientation
proc pin_offset {mterm orientation width height} {
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  switch $orientation {
    R0 { return [list $x $y] }
    MX { return [list $x [expr {$height - $y}]] }
    MY { return [list [expr {$width - $x}] $y] }
    R180 { return [list [expr {$width - $x}] [expr {$height - $y}]] }
  }
  error "port buffers: row orientation $orientation not handled"
}

# The nearest free place of one cell to its port: rows are tried near the core point closest to
# the pin, and in each row the sites outwards from it within the search window. The cost is the
# distance from the port pin to the cell's own pin on the port net.
proc nearest_place {iterm pin_x pin_y target_x target_y} {
  global rows dbu search_um buffer_gap_sites
  set inst [$iterm getInst]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach entry $rows {
    lassign $entry row x_low y_low x_high y_high
    if {abs(($y_low + $y_high) / 2.0 - $target_y) > $search_um * $dbu || $y_high - $y_low != $height} {
      continue
    }
    lassign [pin_offset [$iterm getMTerm] [$row getOrient] $width $height] offset_x offset_y
    set row_distance [expr {abs($y_low + $offset_y - $pin_y)}]
    if {$best ne {} && $row_distance >= [lindex $best 0]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set gap [expr {$buffer_gap_sites * $site}]
    set first [expr {$x_low + round(($target_x - $offset_x - $x_low) / $site) * $site}]
    set reach [expr {round($search_um * $dbu / $site)}]
    for {set step 0} {$step <= $reach} {incr step} {
      set found 0
      foreach direction {1 -1} {
        set x [expr {$first + $direction * $step * $site}]
        if {$x < $x_low || $x + $width > $x_high} {
          continue
        }
        if {![span_free $y_low [expr {$x - $gap}] [expr {$x + $width + $gap}]]} {
          continue
        }
        set cost [expr {abs($x + $offset_x - $pin_x) + $row_distance}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row $x $y_low]
        }
        set found 1
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

set core_rects {}
foreach entry $rows {
  lappend core_rects [lrange $entry 1 end]
}

# Each port's cell pin and the row point closest to its pin. The ports farthest from any row,
# such as those at the ends of a band beside a macro, take their places first.
set ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set loads [port_loads $net]
  if {[llength $loads] != 1} {
    if {$loads eq {} && [$bterm getIoType] eq "INPUT"} {
      continue
    }
    error "port buffers: [$bterm getName] has [llength $loads] cell pins on its net"
  }
  set inst [[lindex $loads 0] getInst]
  set master_name [[$inst getMaster] getName]
  if {![is_buffer $inst] && ![string match TIE* $master_name]} {
    error "port buffers: [$bterm getName] ends at [$inst getName] ($master_name), not at a buffer"
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  set target {}
  foreach rect $core_rects {
    lassign $rect x_low y_low x_high y_high
    set x [expr {min(max($pin_x, $x_low), $x_high)}]
    set y [expr {min(max($pin_y, $y_low), $y_high)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$target eq {} || $distance < [lindex $target 0]} {
      set target [list $distance $x $y]
    }
  }
  lappend ports [list [lindex $target 0] [$bterm getName] $net [lindex $loads 0] $pin_x $pin_y {*}[lrange $target 1 2]]
}

set placed 0
set farthest 0
set port_cells [dict create]
foreach port [lsort -real -decreasing -index 0 [lsort -index 1 $ports]] {
  lassign $port - port_name net iterm pin_x pin_y target_x target_y
  set inst [$iterm getInst]
  set place [nearest_place $iterm $pin_x $pin_y $target_x $target_y]
  if {$place eq {}} {
    error "port buffers: no free site within $search_um um of $port_name"
  }
  lassign $place cost row x y
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set farthest [expr {max($farthest, $cost / $dbu)}]
  $net setDoNotTouch 1
  dict set port_cells [$inst getName] 1
  incr placed
}

puts "port buffers: $added inserted, $placed fixed at their pins, farthest cell pin [format %.2f $farthest] um from its port"

# tie cells of the constant outputs
# A tie cell whose every load is a port buffer goes beside those buffers' pins. It is placed once
# the repair has given the ties their own loads, since before that one tie cell of the netlist
# feeds the constant outputs' buffers together with clock gates and registers far away.
proc dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
    }
  }
  return 0
}

proc place_port_ties {} {
  global block dbu port_cells
  set ties 0
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      continue
    }
    set loads {}
    set others 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm getInst] eq $inst || [dangling [$iterm getInst]]} {
        continue
      }
      lappend loads $iterm
      if {![dict exists $port_cells [[$iterm getInst] getName]]} {
        incr others
      }
    }
    if {$loads eq {} || $others > 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set center_x [expr {$sum_x / [llength $loads]}]
    set center_y [expr {$sum_y / [llength $loads]}]
    set place [nearest_place $output $center_x $center_y $center_x $center_y]
    if {$place eq {}} {
      error "port buffers: no free site near the loads of [$inst getName]"
    }
    lassign $place cost row x y
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    [$output getNet] setDoNotTouch 1
    puts "port buffers: [$inst getName] fixed beside the [llength $loads] buffers that it ties, [format %.2f [expr {$cost / $dbu}]] um from their center"
    incr ties
  }
  if {$ties == 0} {
    error "port buffers: no tie cell feeds the constant outputs alone"
  }
}
