# free sites near the pins
# Rows keep the spans that macros with their halo, fixed cells and hard blockages take, so that
# a cell fixed at a pin never overlaps another fixed cell. Cells that are only placed give way
# at the next legalization.
set buffer_gap_sites 1
set search_um 3.0

proc occupy {x_low y_low x_high y_high} {
  global rows row_spans
  foreach entry $rows {
    lassign $entry row r_x_low r_y_low r_x_high r_y_high
    if {$y_low < $r_y_high && $y_high > $r_y_low} {
      dict lappend row_spans $r_y_low [list $x_low $x_high]
    }
  }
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

# the row point closest to a pin, with its distance
proc row_point {pin_x pin_y} {
  set target {}
  foreach rect $::core_rects {
    lassign $rect x_low y_low x_high y_high
    set x [expr {min(max($pin_x, $x_low), $x_high)}]
    set y [expr {min(max($pin_y, $y_low), $y_high)}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$target eq {} || $distance < [lindex $target 0]} {
      set target [list $distance $x $y]
    }
  }
  return $target
}

# the nearest free site of a cell to a pin, fixed there
proc fix_at_pin {iterm pin_x pin_y} {
  lassign [row_point $pin_x $pin_y] - target_x target_y
  set place [nearest_place $iterm $pin_x $pin_y $target_x $target_y]
  if {$place eq {}} {
    return {}
  }
  lassign $place cost row x y
  set inst [$iterm getInst]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  return $cost
}

proc free_site_spans {} {
  global block dbu rows row_spans core_rects
  set rows {}
  set row_spans [dict create]
  set core_rects {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set row_spans [$box yMin] {}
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
  foreach entry $rows {
    lappend core_rects [lrange $entry 1 end]
  }
}
