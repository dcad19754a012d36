add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# load density
# The densest load is an SRAM at full access rate, and every strap pitch below is sized for it.
set tech [ord::get_db_tech]
set supply $::env(PDN_SUPPLY)
set density 0.0
foreach {master_name milliwatts} $::env(PDN_MACRO_MW) {
  set master [[ord::get_db] findMaster $master_name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set density [expr {max($density, $milliwatts * 1e-3 / $supply / $area)}]
}

# The V5 cuts and the M5 and M7 run to M8 may each drop an eighth of the limit. M8 carries no
# signals, so its run to M9 gets a third of that and wide straps. Over half of the limit is left
# for the spread of current, the rails and the macro pins, which the estimate leaves out.
set stage_drop [expr {$supply * $::env(PDN_DROP_LIMIT_PCT) / 100.0 / 8}]

# M5 to M6 crossings
# every crossing holds one V5 cut, so the cut resistance sets the area that a crossing may feed
source $::env(RULES_DIR)/reserved.tcl
foreach reserved $reserved_tracks {
  lassign $reserved layer_name axis first period_pitch
  set reserved_first($layer_name) $first
  set reserved_pitch($layer_name) $period_pitch
}
set crossing_area [expr {$stage_drop / ($density * [[$tech findLayer V5] getResistance])}]
set upper_pitch [expr {floor(sqrt($crossing_area) / $reserved_pitch(M6)) * $reserved_pitch(M6)}]

set m5 [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set m5_track [expr {double($m5_step) / $dbu}]
set m5_pitch [expr {floor($crossing_area / $upper_pitch / $m5_track) * $m5_track}]
set m5_first [expr {double($m5_origin) / $dbu + ceil(($margin + 0.3 - double($m5_origin) / $dbu) / $m5_track) * $m5_track}]

# M6 and M7 straps are single tracks, a VSS and a VDD wire on the two tracks after each reserved
# one, so that the grid leaves the reserved tracks free; a wider strap would need the wide-metal
# spacing to the reserved wire and would cover it.
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set track [expr {$reserved_pitch($layer_name) / $::env(RESERVED_PERIOD)}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set kept [expr {$reserved_first($layer_name) + $track}]
  set kept [expr {$kept + ceil(($margin + 1.0 - $kept) / $reserved_pitch($layer_name)) * $reserved_pitch($layer_name)}]
  set strap_offset($layer_name) [um [expr {$kept - $margin}]]
  set strap_width($layer_name) [um $width]
  set strap_spacing($layer_name) [um [expr {$track - $width}]]
}

# M8 and M9 pitch
# M5 and M7 carry the current up or down to the nearest M8 strap of the net, half a pitch away
set m7 [$tech findLayer M7]
set m5_line [expr {[$m5 getResistance] / $::env(PDN_M5_WIDTH)}]
set m7_line [expr {[$m7 getResistance] / $strap_width(M7)}]
set lower_sheet [expr {1.0 / (1.0 / ($m5_line * $m5_pitch) + 1.0 / ($m7_line * $upper_pitch))}]
set m8 [$tech findLayer M8]
set m8_track [expr {double([$m8 getPitch]) / $dbu}]
set top_pitch [expr {2 * sqrt(2 * $stage_drop / ($lower_sheet * $density))}]
set top_pitch [expr {floor($top_pitch / $m8_track) * $m8_track}]

# M8 and M9 width
# M8 carries the current along to the nearest M9 strap, whose pin is the source. The kit gives
# M8 no resistance, and M7's is taken.
set top_width [expr {[$m7 getResistance] * $density * $top_pitch ** 3 / (8 * $stage_drop / 3)}]
set top_width [expr {ceil($top_width / $m8_track) * $m8_track}]

# The grid builder ends the M7 straps at the outer edge of the last M8 strap, and its full V7
# array puts a cut 4 nm from that edge, short of the 11 nm end enclosure (V7.M7.EN.1). The rows
# are limited so that the outer cuts stay 11 nm inside the M8 strap.
set v7_rows [expr {int(floor(($top_width - 2 * 0.011 - 0.032) / 0.078)) + 1}]

puts [format "pdn: %.2f uA/um2, M5 pitch %.3f, M6/M7 pitch %.3f, M8/M9 pitch %.3f width %.3f, %d V7 rows" \
  [expr {$density * 1e6}] $m5_pitch $upper_pitch $top_pitch $top_width $v7_rows]

define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch [um $m5_pitch] -offset [um [expr {$m5_first - $margin}]]
foreach layer_name {M6 M7} {
  add_pdn_stripe -grid core -layer $layer_name -width $strap_width($layer_name) \
    -spacing $strap_spacing($layer_name) -pitch [um $upper_pitch] -offset $strap_offset($layer_name)
}
add_pdn_stripe -grid core -layer M8 -width [um $top_width] -pitch [um $top_pitch] -offset 2.0
add_pdn_stripe -grid core -layer M9 -width [um $top_width] -pitch [um $top_pitch] -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 arrays from the default rule stand too close (deck rule V6.S.1-2-3), so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows $v7_rows
# V8 arrays from the default rule break the GDS wire check, so their cut pitch is set too
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: the M4 supply pins join the M5 straps above them
define_pdn_grid -name macros -macro -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $stage_dir/failed_vias.rpt
# M5 to M6 vias
# The grid builder keeps a via inside the crossing of its two wires, and a single-track M6 strap
# is narrower than either pad of the kit's V5 via, so it makes none there. The pads lie along
# their own straps, and the vias are added here at every crossing of one net.
set via56 [[ord::get_db_tech] findVia VIA56]
set via_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals {}
  set horizontals {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name eq "M5"} {
        lappend verticals [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      } elseif {$layer_name eq "M6"} {
        lappend horizontals [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach vertical $verticals {
    lassign $vertical x y_low y_high
    foreach horizontal $horizontals {
      lassign $horizontal y x_low x_high
      if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
        odb::dbSBox_create $swire $via56 $x $y STRIPE
        incr via_count
      }
    }
  }
}
puts "pdn: $via_count M5 to M6 vias"
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
