add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M6 and M7 straps are single tracks, a VSS and a VDD wire on the two tracks after each reserved
# one, so that the grid leaves the reserved tracks free; a wider strap would need the wide-metal
# spacing to the reserved wire and would cover it.
source $::env(RULES_DIR)/reserved.tcl
set upper_pitch $::env(PDN_UPPER_PITCH)
foreach reserved $reserved_tracks {
  lassign $reserved layer_name axis first period_pitch
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set track [expr {$period_pitch / $::env(RESERVED_PERIOD)}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  if {abs($upper_pitch / $period_pitch - round($upper_pitch / $period_pitch)) > 1e-6} {
    error "pdn: PDN_UPPER_PITCH is not a multiple of the reserved track period on $layer_name"
  }
  set kept [expr {$first + $track}]
  set kept [expr {$kept + ceil(($margin + 1.0 - $kept) / $period_pitch) * $period_pitch}]
  set strap_offset($layer_name) [um [expr {$kept - $margin}]]
  set strap_width($layer_name) [um $width]
  set strap_spacing($layer_name) [um [expr {$track - $width}]]
}

set m5 [[ord::get_db_tech] findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] m5_origin m5_count m5_step
set m5_track [expr {double($m5_step) / $dbu}]
set m5_first [expr {double($m5_origin) / $dbu + ceil(($margin + 0.3 - double($m5_origin) / $dbu) / $m5_track) * $m5_track}]

define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset [um [expr {$m5_first - $margin}]]
foreach layer_name {M6 M7} {
  add_pdn_stripe -grid core -layer $layer_name -width $strap_width($layer_name) \
    -spacing $strap_spacing($layer_name) -pitch $upper_pitch -offset $strap_offset($layer_name)
}
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_WIDTH) \
  -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_WIDTH) \
  -pitch $::env(PDN_TOP_PITCH) -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# V6 arrays from the default rule stand too close (deck rule V6.S.1-2-3), so the cut pitch is set
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# likewise for V8, whose default arrays break the GDS wire check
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
