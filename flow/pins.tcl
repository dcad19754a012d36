set placed_ports {}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    error "pins: no bus $name in the netlist"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc interleave {first second low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$first\[$i\]" "$second\[$i\]"
  }
  return $names
}

# Pins are spread evenly from start towards stop on the tracks of the layer, at the given pitch or
# at the widest whole number of tracks that fits. Returns the position of the next free track.
proc place_pin_row {ports layer_name fixed inward start stop {pitch 0}} {
  global dbu placed_ports
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set origin [expr {double($origin) / $dbu}]
  set track [expr {double($step) / $dbu}]
  set direction [expr {$stop > $start ? 1 : -1}]
  if {$pitch == 0} {
    set pitch [expr {floor(abs($stop - $start) / [llength $ports] / $track) * $track}]
  }
  if {$pitch < 2 * $track - 1e-6} {
    error "pins: [llength $ports] pins do not fit between [um $start] and [um $stop] on $layer_name"
  }
  set first [expr {$origin + ceil(($start - $origin) / $track - 1e-6) * $track}]
  if {$direction < 0} {
    set first [expr {$origin + floor(($start - $origin) / $track + 1e-6) * $track}]
  }
  set length $::env(PIN_LENGTH)
  set width [expr {double([$layer getWidth]) / $dbu}]
  set across [expr {$fixed + $inward * $length / 2}]
  set position $first
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "pins: no port $port in the netlist"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
      place_pin -pin_name $port -layer $layer_name -location [list [um $across] [um $position]] -pin_size [list [um $length] [um $width]]
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list [um $position] [um $across]] -pin_size [list [um $width] [um $length]]
    }
    lappend placed_ports $port
    set position [expr {$position + $direction * $pitch}]
  }
  puts "pins: [llength $ports] on $layer_name from [lindex $ports 0] at [um $first] to [lindex $ports end], pitch [um $pitch]"
  return $position
}

set corner_gap $::env(PIN_CORNER_GAP)
set hor $::env(PIN_LAYER_HOR)
set ver $::env(PIN_LAYER_VER)
set close_pitch [expr {4 * double([[[ord::get_db_tech] findLayer $ver] getPitchX]) / $dbu}]

# activation ports on the notch edges, clock and handshakes at the inside corner
set corner_ports [concat clk rst_n act_rd_valid act_rd_ready [bus act_rd_addr] \
  act_rdata_valid act_rdata_ready act_wr_valid act_wr_ready [bus act_wr_addr]]
set next [place_pin_row $corner_ports $ver $die_notch_y -1 \
  [expr {$die_notch_x + $corner_gap}] [expr {$die_width - $corner_gap}] $close_pitch]
place_pin_row [interleave act_rdata act_wr_data 0 127] $ver $die_notch_y -1 \
  [expr {$next + $close_pitch}] [expr {$die_width - $corner_gap}]
place_pin_row [interleave act_rdata act_wr_data 128 255] $hor $die_notch_x -1 \
  [expr {$die_notch_y + $corner_gap}] [expr {$die_height - $corner_gap}]

# key and gather streams on the left edge between the bank groups
set gather_ports [concat gather_valid gather_ready gather_last [bus gather_data]]
set key_ports [concat key_valid key_ready key_last [bus key_data]]
place_pin_row [concat $gather_ports $key_ports] $hor 0 1 \
  [expr {$b_top + $halo}] [expr {$a_bottom - $halo}]

# test and AHB-Lite on the bottom edge right of the B banks
set test_ports [concat test_mode scan_en [bus scan_in] [bus scan_out]]
set ahb_ports [concat hclk hresetn hsel [bus htrans] hwrite [bus hsize] [bus hburst] [bus hprot] \
  hready [bus haddr] [bus hwdata] hreadyout hresp [bus hrdata] irq]
place_pin_row [concat $test_ports $ahb_ports] $ver 0 1 \
  [expr {$b_right + $halo}] [expr {$die_width - $corner_gap}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "pins: ports without a place: $unplaced"
}
if {[llength $placed_ports] != [llength [lsort -unique $placed_ports]]} {
  error "pins: a port is placed twice"
}
