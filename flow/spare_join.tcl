# The spliced DEF holds the patched database with the new routes of the changed nets, and is
# read into a database of its own for the final stage.
set stage_dir $::env(FLOW_BUILD)/spare_route
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $stage_dir/$::env(DESIGN_NAME).def
set block [ord::get_db_block]

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "spare join: net [$net getName] has no wiring"
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "spare join: $unrouted nets have no wiring"
}
puts "spare join: [llength [$block getInsts]] instances and [llength [$block getNets]] nets, every net with two pins or more wired"
write_db $stage_dir/$::env(DESIGN_NAME).odb
