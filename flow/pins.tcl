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

# Pins alternate between the two layers in one ascending row. Each reserved period of the upper
# layer takes one pin on its last track, which neither the reserved track nor a strap of the grid
# uses, and one on the lower layer's track nearest the middle of the period.
lassign $::env(STREAM_PIN_LAYERS) lower_name upper_name
source $::env(RULES_DIR)/reserved.tcl
foreach reserved $reserved_tracks {
  lassign $reserved layer_name axis first period_pitch
  if {$layer_name eq $upper_name} {
    set upper_first $first
    set upper_period $period_pitch
  }
}
set tech [ord::get_db_tech]
set upper_track [expr {double([[$tech findLayer $upper_name] getPitchY]) / $dbu}]
set lower_track [expr {double([[$tech findLayer $lower_name] getPitchY]) / $dbu}]
lassign [[$block findTrackGrid [$tech findLayer $lower_name]] getGridPatternY 0] lower_origin
set lower_origin [expr {double($lower_origin) / $dbu}]
set stream_ports [concat $gather_ports $key_ports]
set periods [expr {([llength $stream_ports] + 1) / 2}]
set band_middle [expr {($b_top + $a_bottom) / 2}]
set period_low [expr {$band_middle - $periods * $upper_period / 2}]
set period [expr {int(ceil(($period_low - $upper_first) / $upper_period))}]
set lower_pins {}
set upper_pins {}
set index 0
foreach port $stream_ports {
  set upper_y [expr {$upper_first + $period * $upper_period + 3 * $upper_track}]
  if {$index % 2 == 0} {
    set middle [expr {$upper_y - $upper_period / 2}]
    set y [expr {$lower_origin + round(($middle - $lower_origin) / $lower_track) * $lower_track}]
    set layer_name $lower_name
    lappend lower_pins $y
  } else {
    set y $upper_y
    set layer_name $upper_name
    lappend upper_pins $y
    incr period
  }
  set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
  set length $::env(PIN_LENGTH)
  place_pin -pin_name $port -layer $layer_name -location [list [um [expr {$length / 2}]] [um $y]] \
    -pin_size [list [um $length] [um $width]]
  lappend placed_ports $port
  incr index
}

# the row may reach into the halos, which keep cells out but not wires, and stays two tracks of
# the lower layer off the macros' edges
set band_low [expr {$b_top + 2 * $lower_track}]
set band_high [expr {$a_bottom - 2 * $lower_track}]
if {[lindex $lower_pins 0] < $band_low || [lindex $upper_pins end] > $band_high} {
  error "pins: the stream row from [um [lindex $lower_pins 0]] to [um [lindex $upper_pins end]] leaves the band between the bank groups"
}
puts "pins: [llength $lower_pins] on $lower_name and [llength $upper_pins] on $upper_name from\
  [lindex $stream_ports 0] at [um [lindex $lower_pins 0]] to [lindex $stream_ports end] at [um [lindex $upper_pins end]],\
  one pair every [um $upper_period]"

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
