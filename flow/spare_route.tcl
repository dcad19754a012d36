# The router moves neighbours and clock trunks when it routes on a routed database, and a lower
# top layer on such a database stops at the old guides. While the changed nets are routed, every
# other net is therefore held as special wiring, a copy of its own shapes, which the router
# routes around and never changes, while its own wire is detached. The copies are removed
# afterwards and the wires attached again, so the nets are as they were.
set stage_dir $::env(FLOW_BUILD)/spare_route
set patch_dir $::env(FLOW_BUILD)/spare_patch
file mkdir $stage_dir
set_thread_count $::env(NUM_CORES)

read_db $patch_dir/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]

# changed nets
set changed [dict create]
set stream [open $patch_dir/changed_nets.txt]
foreach line [split [read $stream] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set name [lindex $line 0]
  if {[$block findNet $name] eq "NULL"} {
    error "spare route: changed net $name is not in the patched database"
  }
  dict set changed $name 1
}
close $stream

# held wiring
set shape [odb::dbShape]
set held {}
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $swire $wire]
}
puts "spare route: [llength $held] nets held as special wiring ($held_shapes shapes), [dict size $changed] nets to route"

# route
# M5 is the top layer, so the masks of M6 to M9 and V5 to V8 stay as they are.
set_routing_layers -signal $::env(SPARE_ROUTE_LAYERS)
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer [lindex [split $::env(SPARE_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SPARE_ROUTE_LAYERS) -] 1] -verbose 1

# release
foreach entry $held {
  lassign $entry net swire wire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
