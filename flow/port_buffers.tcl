# buffers at the pins
# buffer_ports leaves out the inputs held by case analysis, so those get their buffer here. Each
# port buffer then takes the free sites nearest its pin and is fixed there before the timed
# placement, so that the port registers come to it and no step moves it. The port nets are kept
# as they are, so that no repair puts a cell between pin and buffer or removes the buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports $::env(CLOCK_PORTS)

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

source $::env(FLOW_DIR)/pin_sites.tcl
free_site_spans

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
  set target [row_point $pin_x $pin_y]
  lappend ports [list [lindex $target 0] [$bterm getName] $net [lindex $loads 0] $pin_x $pin_y]
}

set placed 0
set farthest 0
set port_cells [dict create]
foreach port [lsort -real -decreasing -index 0 [lsort -index 1 $ports]] {
  lassign $port - port_name net iterm pin_x pin_y
  set inst [$iterm getInst]
  set cost [fix_at_pin $iterm $pin_x $pin_y]
  if {$cost eq {}} {
    error "port buffers: no free site within $search_um um of $port_name"
  }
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
    set cost [fix_at_pin $output $center_x $center_y]
    if {$cost eq {}} {
      error "port buffers: no free site near the loads of [$inst getName]"
    }
    [$output getNet] setDoNotTouch 1
    puts "port buffers: [$inst getName] fixed beside the [llength $loads] buffers that it ties, [format %.2f [expr {$cost / $dbu}]] um from their center"
    incr ties
  }
  if {$ties == 0} {
    error "port buffers: no tie cell feeds the constant outputs alone"
  }
}
