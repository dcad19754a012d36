# The floorplan covers the notch of the die with an obstruction on every layer, flush with the
# die edge. Ports on the notch edges end on that edge, so the router marks each of them with a
# short and an end-of-line spacing against the obstruction. On the layers of these ports the
# obstruction is moved back from the edge by the layer's spacing to wide metal, so that a wire in
# the gap would break spacing to the obstruction and routing stays out of the notch.
proc set_back_notch_obstructions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set points [[$block getDieAreaPolygon] getPoints]

  # notch edges: edges of the die polygon off its bounding box
  set edges {}
  foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $start x1 y1
    lassign $end x2 y2
    if {$x1 == $x2 && $x1 != [$die xMin] && $x1 != [$die xMax]} {
      lappend edges [list x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    } elseif {$y1 == $y2 && $y1 != [$die yMin] && $y1 != [$die yMax]} {
      lappend edges [list y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    }
  }

  # layers of the port shapes that end on a notch edge
  set port_edges {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach edge $edges {
          lassign $edge axis line low high
          if {$axis eq "x"} {
            set ends [list [$box xMin] [$box xMax]]
            set along [list [$box yMin] [$box yMax]]
          } else {
            set ends [list [$box yMin] [$box yMax]]
            set along [list [$box xMin] [$box xMax]]
          }
          if {$line in $ends && [lindex $along 0] >= $low && [lindex $along 1] <= $high} {
            dict set port_edges [[$box getTechLayer] getName] $edge 1
          }
        }
      }
    }
  }

  set moved 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$obstruction getInstance] ne "NULL" || ![dict exists $port_edges [$layer getName]]} {
      continue
    }
    set sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spacing [$layer getSpacing [expr {min([$box getDX], [$box getDY])}]]
    set changed 0
    foreach edge [dict keys [dict get $port_edges [$layer getName]]] {
      lassign $edge axis line low high
      if {$axis eq "x"} {
        set lower 0
        set span [list [$box yMin] [$box yMax]]
      } else {
        set lower 1
        set span [list [$box xMin] [$box xMax]]
      }
      if {[lindex $span 1] <= $low || [lindex $span 0] >= $high} {
        continue
      }
      if {[lindex $sides $lower] == $line} {
        lset sides $lower [expr {$line + $spacing}]
        set changed 1
      } elseif {[lindex $sides [expr {$lower + 2}]] == $line} {
        lset sides [expr {$lower + 2}] [expr {$line - $spacing}]
        set changed 1
      }
    }
    if {$changed} {
      odb::dbObstruction_destroy $obstruction
      odb::dbObstruction_create $block $layer {*}$sides
      puts "notch: obstruction on [$layer getName] set back [format %.3f [expr {double($spacing) / [$block getDbUnitsPerMicron]}]] um from the notch edges"
      incr moved
    }
  }
  return $moved
}
