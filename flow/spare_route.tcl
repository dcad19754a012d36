# The router moves neighbours and clock trunks when it routes on a routed database, and a lower
# top layer on such a database stops at the old guides. The changed nets are therefore routed in
# a scratch session read from the patched DEF, in which every other net is held as special
# wiring, and their routes are then spliced into the patched DEF.
set stage_dir $::env(FLOW_BUILD)/spare_route
set patch_dir $::env(FLOW_BUILD)/spare_patch
file mkdir $stage_dir
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $patch_dir/$::env(DESIGN_NAME).def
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
# Every shape of every other net, clock nets included, becomes a fixed special shape, so the
# router routes around it and can neither move nor reroute it.
set shape [odb::dbShape]
set held_nets 0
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
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "spare route: $held_nets nets held as special wiring ($held_shapes shapes), [dict size $changed] nets to route"

# route
# M5 is the top layer, so the masks of M6 to M9 and V5 to V8 stay as they are.
set_routing_layers -signal $::env(SPARE_ROUTE_LAYERS)
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
detailed_route -output_drc $stage_dir/drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer [lindex [split $::env(SPARE_ROUTE_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SPARE_ROUTE_LAYERS) -] 1] -verbose 1

write_def $stage_dir/scratch.def
