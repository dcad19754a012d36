set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# slow corner for setup, fast corner for hold; the SRAM views have one corner and serve both
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $load_from
set ::clock_tree_built $tree_built
if {![info exists load_sdc]} {
  set load_sdc $::env(FUNC_SDC)
}
read_sdc $load_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
source $::env(SET_RC_TCL)
source $::env(RULES_DIR)/clock_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(RULES_DIR)/padding.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
