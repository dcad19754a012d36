# spare cell groups
# Every input of a group, the clock, D, SI and SE of its flops included, is tied low, so one
# tie cell serves the group. Outputs stay open until a metal-only change takes the cell.
set spare_prefix spare_
set spare_share 0.01
set spare_cells {
  flop SDFHx1_ASAP7_75t_R  2
  xor  XOR2x1_ASAP7_75t_R  1
  aoi  AOI22x1_ASAP7_75t_R 1
  oai  OAI22x1_ASAP7_75t_R 1
  nand NAND2x1_ASAP7_75t_R 2
  nor  NOR2x1_ASAP7_75t_R  2
  buf  BUFx2_ASAP7_75t_R   1
  inv  INVx1_ASAP7_75t_R   2
  tie  TIELOx1_ASAP7_75t_R 1
}

# units that get twice the density
# Each is found by the register names of its instance prefix, less the excluded prefixes. The
# gather stream stands in its own region at the gather pins and is left out of merge control.
set dense_units {
  sequencer      u_sequencer.     {}
  registers      u_regs.          {}
  selector       u_topr.          {}
  merge_control  u_merge.         {u_merge.g_lane u_merge.u_stream}
  gather_builder u_merge.u_build. {}
}

if {![info exists stage_dir]} {
  error "spares: stage_dir is not set"
}
set db [ord::get_db]

set rows [$block getRows]
if {[llength $rows] == 0} {
  error "spares: the block has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pad_width [expr {$::env(PAD_SITES) * $site_width}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

proc padding_of {master} {
  global pad_width padding_by_master
  set name [$master getName]
  if {![info exists padding_by_master($name)]} {
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    set padding_by_master($name) [expr {$pins >= $::env(PAD_MIN_PINS) ? $pad_width : 0}]
  }
  return $padding_by_master($name)
}

# group masters
set group_size 0
foreach {kind master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  if {[$master getHeight] != $row_height} {
    error "spares: $master_name is not one row high"
  }
  set spare_master($kind) $master
  incr group_size $count
}

# row segments
foreach row $rows {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set occupied([$box yMin]) {}
}
set row_ys [lsort -integer [array names segments]]

# occupied sites and the cell count
# Each entry is {left right left_padding right_padding}. Macros with their halos and placement
# blockages are entered as cells without padding.
set base_cells 0
set keep_out {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string first $spare_prefix $name] == 0} {
    error "spares: $name is in the design already"
  }
  if {[$master isFiller]} {
    error "spares: fill cells are still placed ($name), remove them first"
  }
  if {![$inst isPlaced]} {
    error "spares: $name is not placed"
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {![string match TAPCELL* $master_name] && ![string match DECAP* $master_name]} {
    incr base_cells
  }
  set padding [padding_of $master]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists occupied($y)]} {
      lappend occupied($y) [list [$box xMin] [$box xMax] $padding $padding]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $keep_out {
  lassign $box x_low y_low x_high y_high
  foreach y $row_ys {
    if {$y + $row_height > $y_low && $y < $y_high} {
      lappend occupied($y) [list $x_low $x_high 0 0]
    }
  }
}
foreach y $row_ys {
  set occupied($y) [lsort -integer -index 0 $occupied($y)]
}

# dense regions
# The outer 5% of a unit's registers on each side are left out of its box, so that a few
# registers placed far off do not stretch it.
foreach {unit prefix exclude} $dense_units {
  set xs($unit) {}
  set ys($unit) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {unit prefix exclude} $dense_units {
    set excluded 0
    foreach other $exclude {
      if {[string first $other $name] == 0} {
        set excluded 1
      }
    }
    if {[string first $prefix $name] == 0 && !$excluded} {
      lassign [$inst getLocation] x y
      lappend xs($unit) $x
      lappend ys($unit) $y
    }
  }
}
set dense_boxes {}
foreach {unit prefix exclude} $dense_units {
  set count [llength $xs($unit)]
  if {$count == 0} {
    error "spares: no instance of the $unit ($prefix)"
  }
  set low [expr {int(0.05 * ($count - 1))}]
  set high [expr {int(ceil(0.95 * ($count - 1)))}]
  set unit_xs [lsort -integer $xs($unit)]
  set unit_ys [lsort -integer $ys($unit)]
  set unit_box [list [lindex $unit_xs $low] [lindex $unit_ys $low] [lindex $unit_xs $high] [lindex $unit_ys $high]]
  lappend dense_boxes $unit_box
  puts "spares: $unit box ([join [lmap value $unit_box {format %.1f [expr {double($value) / $dbu}]}] {, }]) um, $count registers"
}

proc on_row {x y} {
  global segments row_ys row_height
  set index [lsearch -bisect -integer $row_ys $y]
  if {$index < 0} {
    return 0
  }
  set row_y [lindex $row_ys $index]
  if {$y >= $row_y + $row_height} {
    return 0
  }
  foreach segment $segments($row_y) {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return 1
    }
  }
  return 0
}

# A grid point sits at the middle of each square of the grid. A square that overlaps a dense
# region gets a second point at its lower left corner, so the dense points form the same grid
# turned by 45 degrees at 1/sqrt(2) of the pitch. Points off the rows are dropped.
proc grid_points {pitch} {
  global block dense_boxes
  set core [$block getCoreArea]
  set points {}
  for {set x [$core xMin]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
    for {set y [$core yMin]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
      set dense 0
      foreach box $dense_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x < $x_high && $x + $pitch > $x_low && $y < $y_high && $y + $pitch > $y_low} {
          set dense 1
        }
      }
      set middle_x [expr {$x + $pitch / 2}]
      set middle_y [expr {$y + $pitch / 2}]
      if {[on_row $middle_x $middle_y]} {
        lappend points [list $middle_x $middle_y $dense 0]
      }
      if {$dense && [on_row $x $y]} {
        lappend points [list $x $y 1 1]
      }
    }
  }
  return $points
}

# grid pitch
# The pitch is searched in steps of one site, and the one whose group count comes
# nearest the share of the placed cells (or the count that SPARE_GROUPS sets) is taken, the wider
# one on a tie.
set target_groups [expr {max(1, round($spare_share * $base_cells / $group_size))}]
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
  set target_groups $::env(SPARE_GROUPS)
}
set best_pitch 0
set best_points {}
for {set pitch [expr {20 * $row_height}]} {$pitch <= 300 * $row_height} {incr pitch $site_width} {
  set points [grid_points $pitch]
  if {$best_pitch == 0 || abs([llength $points] - $target_groups) <= abs([llength $best_points] - $target_groups)} {
    set best_pitch $pitch
    set best_points $points
  }
}
set pitch $best_pitch
set points [lsort -integer -index 0 [lsort -integer -index 1 $best_points]]

# The nearest free site to a point, searched in a window that doubles until a site is found.
# A site is free when the cell and both neighbours keep their padding in the same row segment.
# Placement keeps the padding of two neighbours apart, so two padded cells stand two sites apart.
set reach_limit [expr {$pitch / 2}]
proc nearest_site {master tx ty} {
  global segments row_ys row_height occupied site_width reach_limit
  set width [$master getWidth]
  set padding [padding_of $master]
  set reach [expr {4 * $row_height}]
  while 1 {
    set best {}
    foreach y $row_ys {
      if {$y + $row_height < $ty - $reach || $y > $ty + $reach} {
        continue
      }
      set distance_y [expr {abs($y + $row_height / 2 - $ty)}]
      foreach segment $segments($y) {
        lassign $segment low high orient
        if {$high < $tx - $reach || $low > $tx + $reach} {
          continue
        }
        set cells $occupied($y)
        set start [lsearch -bisect -integer -index 0 $cells [expr {max($low, $tx - $reach)}]]
        set left_edge $low
        set left_padding 0
        if {$start >= 0} {
          lassign [lindex $cells $start] cell_left cell_right left_pad right_pad
          if {$cell_right > $low} {
            set left_edge $cell_right
            set left_padding $right_pad
          }
        }
        set walk [lrange $cells [expr {$start + 1}] end]
        lappend walk [list $high $high 0 0]
        foreach cell $walk {
          lassign $cell cell_left cell_right left_pad right_pad
          set right_edge [expr {min($cell_left, $high)}]
          set right_padding [expr {$cell_left < $high ? $left_pad : 0}]
          set first [expr {$left_edge + $left_padding + $padding}]
          set last [expr {$right_edge - $right_padding - $padding - $width}]
          set first [expr {$low + ($first - $low + $site_width - 1) / $site_width * $site_width}]
          set last [expr {$low + ($last - $low) / $site_width * $site_width}]
          if {$first <= $last} {
            set x [expr {$low + round(double($tx - $width / 2 - $low) / $site_width) * $site_width}]
            set x [expr {min(max($x, $first), $last)}]
            set distance [expr {abs($x + $width / 2 - $tx) + $distance_y}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $x $y $orient]
            }
          }
          if {$cell_left >= $high || $cell_left > $tx + $reach} {
            break
          }
          set left_edge $cell_right
          set left_padding $right_pad
        }
      }
    }
    if {$best ne "" || $reach >= $reach_limit} {
      return $best
    }
    set reach [expr {min(2 * $reach, $reach_limit)}]
  }
}

# placement
set spares {}
set group 0
set dense_groups 0
set added_groups 0
set farthest 0
foreach point $points {
  lassign $point px py dense added
  set group_name [format %s%03d $spare_prefix $group]
  foreach {kind master_name count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      set site [nearest_site $spare_master($kind) $px $py]
      if {$site eq ""} {
        # a point in a channel between memories, whose window their buffers fill, reaches a
        # whole pitch
        set reach_limit $pitch
        set site [nearest_site $spare_master($kind) $px $py]
        set reach_limit [expr {$pitch / 2}]
      }
      if {$site eq ""} {
        error "spares: no free site within [expr {double($pitch) / $dbu}] um of ($px, $py) for $group_name"
      }
      lassign $site distance x y orient
      set inst [odb::dbInst_create $block $spare_master($kind) ${group_name}_${kind}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set at [expr {[lsearch -bisect -integer -index 0 $occupied($y) $x] + 1}]
      set padding [padding_of $spare_master($kind)]
      set right [expr {$x + [$spare_master($kind) getWidth]}]
      set occupied($y) [linsert $occupied($y) $at [list $x $right $padding $padding]]
      lappend spares [list $group_name $kind $inst]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  incr dense_groups $dense
  incr added_groups $added
  incr group
}

# tie-offs and supplies
foreach net [$block getNets] {
  set supply([$net getSigType]) $net
}
foreach type {POWER GROUND} {
  if {![info exists supply($type)]} {
    error "spares: the block has no $type net"
  }
}
foreach spare $spares {
  lassign $spare group_name kind inst
  set low_net [$block findNet ${group_name}_low]
  if {$low_net eq "NULL"} {
    set low_net [odb::dbNet_create $block ${group_name}_low]
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      $iterm connect $supply($type)
      $iterm setSpecial
    } elseif {[$mterm getIoType] eq "INPUT" || $kind eq "tie"} {
      $iterm connect $low_net
    }
  }
}
set_dont_touch [get_cells ${spare_prefix}*]
set_dont_touch [get_nets ${spare_prefix}*]

# list for the stage
set spare_list [open $stage_dir/spares.txt w]
puts $spare_list "# name master x_um y_um orient"
foreach spare $spares {
  set inst [lindex $spare 2]
  lassign [$inst getLocation] x y
  puts $spare_list [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $spare_list

puts [format "spares: %d groups of %d cells, %d cells, %.2f%% of %d placed cells (target %d groups)" \
  $group $group_size [llength $spares] [expr {100.0 * [llength $spares] / $base_cells}] $base_cells $target_groups]
puts [format "spares: grid pitch %.3f um, %d groups in the dense regions, %d of them added there" \
  [expr {double($pitch) / $dbu}] $dense_groups $added_groups]
puts [format "spares: largest distance of a spare from its grid point %.3f um, along x and y added" \
  [expr {double($farthest) / $dbu}]]
