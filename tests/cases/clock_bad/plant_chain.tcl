set load_from $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

# eight small buffers between one scan flop and its leaf net
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "plant_chain: no scan flop in the database"
}
set clock_pin [$victim findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set location [$victim getLocation]
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master planted_clock_buffer_$i]
  set net [odb::dbNet_create $block planted_clock_net_$i]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set previous $net
}
$clock_pin connect $previous
global_connect
puts "plant_chain: eight buffers before [$victim getName]/CLK"
write_db $::env(CLOCK_BAD_DIR)/$::env(DESIGN_NAME).odb
