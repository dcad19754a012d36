set stage_dir $::env(FLOW_BUILD)/spare_patch
file mkdir $stage_dir
set load_from $::env(FLOW_BUILD)/start/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer $::env(SPARE_TOP_LAYER)] getRoutingLevel]
set changed [dict create]
set used {}

# queries
proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc register {name} {
  set found [get_cells -quiet [pattern $name]*]
  if {[llength $found] != 1} {
    error "spare patch: [llength $found] registers match $name"
  }
  return [get_full_name $found]
}

proc pin_net {inst pin} {
  set net [get_nets -quiet -of_objects [get_pins [pattern $inst]/$pin]]
  if {$net eq ""} {
    error "spare patch: $inst/$pin has no net"
  }
  return [get_full_name $net]
}

proc driver_of {net} {
  set pins [get_pins -quiet -of_objects [get_nets [pattern $net]] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "spare patch: net $net has [llength $pins] drivers"
  }
  return [get_full_name [get_cells -of_objects $pins]]
}

proc master_of {inst} {
  return [get_property [get_cells [pattern $inst]] ref_name]
}

proc input_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells [pattern $inst]] -filter "direction == input"] {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  return $nets
}

# the net that a gate of the given kind drives from one net of each given set, and no other input
proc gate_output {kind inputs} {
  set found {}
  foreach first [lindex $inputs 0] {
    foreach pin [get_pins -quiet -of_objects [get_nets [pattern $first]] -filter "direction == input"] {
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {![string match $kind* [master_of $inst]]} {
        continue
      }
      set nets [input_nets $inst]
      if {[llength [lsort -unique $nets]] != [llength $inputs]} {
        continue
      }
      set matched 1
      foreach choices $inputs {
        set hit 0
        foreach net $choices {
          if {[lsearch -exact $nets $net] >= 0} {
            set hit 1
          }
        }
        if {!$hit} {
          set matched 0
        }
      }
      if {$matched} {
        lappend found [pin_net $inst Y]
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    error "spare patch: [llength $found] $kind gates drive from $inputs"
  }
  return [lindex $found 0]
}

# every inverted copy of a net
proc inverted {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets [pattern $net]] -filter "direction == input"] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[string match INV* [master_of $inst]]} {
      lappend found [pin_net $inst Y]
    }
  }
  return $found
}

# the net behind the input buffer of a port, never the port net itself
proc buffered_input {port} {
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_ports [pattern $port]]] -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match BUF* [master_of [get_full_name [get_cells -of_objects $loads]]]]} {
    error "spare patch: port $port does not reach one buffer"
  }
  return [pin_net [get_full_name [get_cells -of_objects $loads]] Y]
}

# the buffer that drives an output port
proc output_buffer {port} {
  set inst [driver_of [get_full_name [get_nets -of_objects [get_ports [pattern $port]]]]]
  if {![string match BUF* [master_of $inst]]} {
    error "spare patch: port $port is not driven by a buffer"
  }
  return $inst
}

proc center {inst} {
  set box [[$::block findInst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# highest routing level that a net's wiring reaches
proc top_level_of {net} {
  set wire [[$::block findNet $net] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > $top} {
      set top $level
    }
  }
  return $top
}

# a tapped or rewired net must keep its wiring below the kept layers
# The tie nets of the spare groups are dont_touch, which also bars new connections, so the flag
# is lifted while the patch runs and set again at its end.
set held_nets {}
proc touch {net} {
  set level [top_level_of $net]
  if {$level > $::top_level} {
    error "spare patch: net $net is wired up to routing level $level, above $::env(SPARE_TOP_LAYER)"
  }
  set db_net [$::block findNet $net]
  if {[$db_net isDoNotTouch]} {
    $db_net setDoNotTouch 0
    lappend ::held_nets $db_net
  }
  dict set ::changed $net 1
  return $net
}

# spares
# A free spare has no load on its output. The nearest free spare of a kind is taken, measured
# from the middle of the existing cells that it joins.
proc free_spares {kind} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || ![string match $kind* [[$inst getMaster] getName]]} {
      continue
    }
    if {[lsearch -exact $::used $name] >= 0} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend found $name
    }
  }
  return $found
}

proc nearest_spare {kind near} {
  set xs 0.0
  set ys 0.0
  foreach inst $near {
    lassign [center $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set point [list [expr {$xs / [llength $near]}] [expr {$ys / [llength $near]}]]
  set best ""
  foreach name [free_spares $kind] {
    set d [distance [center $name] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "spare patch: no free $kind spare"
  }
  lappend ::used $best
  return $best
}

# A spare's inputs are tied to its group's tie cell. Each one is taken off the tie net before it
# is joined to the patch.
proc iterm {inst pin} {
  set found [[$::block findInst $inst] findITerm $pin]
  if {$found eq "NULL"} {
    error "spare patch: $inst has no pin $pin"
  }
  return $found
}

proc unjoin_pin {inst pin} {
  set term [iterm $inst $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    touch [$old getName]
    $term disconnect
  }
}

proc join_pin {inst pin net} {
  unjoin_pin $inst $pin
  set db_net [$::block findNet $net]
  if {$db_net eq "NULL"} {
    set db_net [odb::dbNet_create $::block $net]
  }
  dict set ::changed $net 1
  [iterm $inst $pin] connect $db_net
}

proc untie {inst} {
  [$::block findInst $inst] setDoNotTouch 0
  foreach term [[$::block findInst $inst] getITerms] {
    if {[$term isInputSignal]} {
      unjoin_pin $inst [[$term getMTerm] getName]
    }
  }
}

# taps
# Bit 1 of IRQ_ENABLE holds its value unless the write enable or the reset loads it, so its data
# gate reads the load condition, its complement and the buffered reset. The new bit takes the
# same load condition and its complement.
set enable_bit0 [register u_regs.irq_enable\[0\]]
set enable_bit1 [register u_regs.irq_enable\[1\]]
set shared {}
set inputs0 [input_nets [driver_of [pin_net $enable_bit0 D]]]
foreach net [input_nets [driver_of [pin_net $enable_bit1 D]]] {
  if {[lsearch -exact $inputs0 $net] >= 0} {
    lappend shared $net
  }
}
set shared [lsort -unique $shared]
set load ""
set load_n ""
foreach net $shared {
  set driver [driver_of $net]
  if {[string match INV* [master_of $driver]] && [lsearch -exact $shared [lindex [input_nets $driver] 0]] >= 0} {
    set load_n $net
    set load [lindex [input_nets $driver] 0]
  }
}
if {$load eq ""} {
  error "spare patch: no load condition and complement shared by IRQ_ENABLE bits 0 and 1 ($shared)"
}
puts "spare patch: IRQ_ENABLE load condition $load, complement $load_n"

set write_data [buffered_input hwdata\[2\]]
set key_error_n [pin_net [register u_regs.status_key_error] QN]
set read_phase_n [pin_net [register u_regs.read_phase] QN]

# registered address: the flops' QN outputs hold the complements of data_index
foreach bit {0 1 2 3} {
  set address_n($bit) [pin_net [register u_regs.data_index\[$bit\]] QN]
  set address($bit) [inverted $address_n($bit)]
}
set address_01_n [gate_output OR2 [list $address_n(0) $address_n(1)]]
set address_01 [gate_output OR2 [list $address(0) $address(1)]]
set address_23 [gate_output OR2 [list $address(2) $address(3)]]
set cap_select [gate_output NOR2 [list $address_01 $read_phase_n]]
puts "spare patch: address decode nets $address_01_n $address_01 $address_23, CAP read select $cap_select"

set irq_buffer [output_buffer irq]
set irq_old [pin_net $irq_buffer A]
set read2_buffer [output_buffer hrdata\[2\]]
set read2_old [pin_net $read2_buffer A]
set read25_buffer [output_buffer hrdata\[25\]]
set scan_buffer [output_buffer scan_out\[0\]]
set chain_end [pin_net $scan_buffer A]
set chain_last [driver_of $chain_end]

foreach net [list $load $load_n $write_data $key_error_n $read_phase_n $address_01_n $address_23 $cap_select \
    $irq_old $read2_old $chain_end] {
  touch $net
}

# enable bit
# The spare flop has no reset pin, so a gate on its data input gives it the synchronous hresetn
# reset of bits 1 and 0: d = hresetn & (load ? hwdata[2] : q). It keeps its own name and holds
# the bit in the polarity of the synthesized register, with QN its complement.
set flop [nearest_spare SDFH [list [driver_of $load] $irq_buffer $read2_buffer]]
set enable_inverter [nearest_spare INV [list $flop]]
set hold_gate [nearest_spare AOI22 [list [driver_of $load] [driver_of $write_data] $flop]]
set data_gate [nearest_spare NOR2 [list $hold_gate $flop]]
untie $flop
untie $enable_inverter
untie $hold_gate
untie $data_gate
join_pin $flop QN spare_irq_enable_2_n
join_pin $enable_inverter A spare_irq_enable_2_n
join_pin $enable_inverter Y spare_irq_enable_2
join_pin $hold_gate A1 $load
join_pin $hold_gate A2 $write_data
join_pin $hold_gate B1 spare_irq_enable_2
join_pin $hold_gate B2 $load_n
join_pin $hold_gate Y spare_irq_enable_2_next_n

# the inverted reset nearest the new gate, on the buffer tree of hresetn
set reset_tree [list [buffered_input hresetn]]
set reset_n ""
for {set index 0} {$index < [llength $reset_tree]} {incr index} {
  set net [lindex $reset_tree $index]
  foreach pin [get_pins -quiet -of_objects [get_nets [pattern $net]] -filter "direction == input"] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set kind [master_of $inst]
    if {[string match BUF* $kind]} {
      lappend reset_tree [pin_net $inst Y]
    } elseif {[string match INV* $kind]} {
      set output [pin_net $inst Y]
      if {[top_level_of $output] > $top_level} {
        continue
      }
      set d [distance [center $inst] [center $data_gate]]
      if {$reset_n eq "" || $d < $reset_distance} {
        set reset_n $output
        set reset_distance $d
      }
    }
  }
}
if {$reset_n eq ""} {
  error "spare patch: no inverted hresetn net below $::env(SPARE_TOP_LAYER)"
}
touch $reset_n
puts "spare patch: inverted reset $reset_n"
join_pin $data_gate A spare_irq_enable_2_next_n
join_pin $data_gate B $reset_n
join_pin $data_gate Y spare_irq_enable_2_next
join_pin $flop D spare_irq_enable_2_next

# clock and scan
# The flop takes the nearest leaf net of the hclk tree below the kept layers, and the scan enable
# of the nearest register on it. It becomes the last flop of chain 0: the old last flop feeds its
# scan input, and its QN drives the buffer of scan_out[0], so every bit of chain 0 leaves one
# shift later and inverted, as the chain description gives.
set leaf ""
set clock_nets [list [get_full_name [get_nets -of_objects [get_ports hclk]]]]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  foreach pin [get_pins -quiet -of_objects [get_nets [pattern $net]] -filter "direction == input"] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set kind [master_of $inst]
    if {[string match BUF* $kind] || [string match INV* $kind]} {
      lappend clock_nets [pin_net $inst Y]
    } elseif {[string match SDF* $kind] && ![string match spare_* $inst]} {
      if {[top_level_of $net] > $top_level} {
        continue
      }
      set d [distance [center $inst] [center $flop]]
      if {$leaf eq "" || $d < $leaf_distance} {
        set leaf $net
        set leaf_distance $d
        set leaf_neighbour $inst
      }
    }
  }
}
if {$leaf eq ""} {
  error "spare patch: no hclk leaf net below $::env(SPARE_TOP_LAYER)"
}
set scan_enable [touch [pin_net $leaf_neighbour SE]]
touch $leaf
puts "spare patch: clock leaf $leaf and scan enable $scan_enable from $leaf_neighbour, [format %.1f [expr {$leaf_distance / $dbu}]] um away"
join_pin $flop CLK $leaf
join_pin $flop SE $scan_enable
join_pin $flop SI $chain_end

unjoin_pin $scan_buffer A
join_pin $scan_buffer A spare_irq_enable_2_n
puts "spare patch: chain 0 ends at $flop after $chain_last"

# interrupt
# irq = old irq | (KEY_ERROR & IRQ_ENABLE[2]), as an OAI22 of complements
set irq_inverter [nearest_spare INV [list [driver_of $irq_old] $irq_buffer]]
set irq_gate [nearest_spare OAI22 [list [driver_of $irq_old] [driver_of $key_error_n] $irq_buffer]]
untie $irq_inverter
untie $irq_gate
join_pin $irq_inverter A $irq_old
join_pin $irq_inverter Y spare_irq_old_n
join_pin $irq_gate A1 $key_error_n
join_pin $irq_gate A2 spare_irq_enable_2_n
join_pin $irq_gate B1 spare_irq_old_n
join_pin $irq_gate B2 spare_irq_old_n
unjoin_pin $irq_buffer A
join_pin $irq_gate Y spare_irq
join_pin $irq_buffer A spare_irq

# read data bit 2
# hrdata[2] = old bit | (read phase & address == IRQ_ENABLE & IRQ_ENABLE[2])
set select_gate [nearest_spare NOR2 [list [driver_of $address_01_n] [driver_of $address_23]]]
set read_gate [nearest_spare NOR2 [list [driver_of $read_phase_n] $flop]]
set read2_gate [nearest_spare AOI22 [list [driver_of $read2_old] $read2_buffer]]
set read2_inverter [nearest_spare INV [list $read2_gate $read2_buffer]]
foreach inst [list $select_gate $read_gate $read2_gate $read2_inverter] {
  untie $inst
}
join_pin $select_gate A $address_01_n
join_pin $select_gate B $address_23
join_pin $select_gate Y spare_irq_enable_select
join_pin $read_gate A $read_phase_n
join_pin $read_gate B spare_irq_enable_2_n
join_pin $read_gate Y spare_irq_enable_read
join_pin $read2_gate A1 spare_irq_enable_select
join_pin $read2_gate A2 spare_irq_enable_read
join_pin $read2_gate B1 $read2_old
join_pin $read2_gate B2 $read2_old
join_pin $read2_gate Y spare_hrdata_2_n
join_pin $read2_inverter A spare_hrdata_2_n
unjoin_pin $read2_buffer A
join_pin $read2_inverter Y spare_hrdata_2
join_pin $read2_buffer A spare_hrdata_2

# read data bit 25
# CAP[25] = read phase & address == CAP, from the CAP select of bits 0 and 1 and the high
# address bits; the net of hrdata[24] would serve too, but its wiring reaches M6.
set cap_inverter [nearest_spare INV [list [driver_of $cap_select] $read25_buffer]]
set cap_gate [nearest_spare NOR2 [list [driver_of $address_23] $read25_buffer]]
untie $cap_inverter
untie $cap_gate
join_pin $cap_inverter A $cap_select
join_pin $cap_inverter Y spare_cap_select_n
join_pin $cap_gate A spare_cap_select_n
join_pin $cap_gate B $address_23
set read25_old [pin_net $read25_buffer A]
touch $read25_old
unjoin_pin $read25_buffer A
join_pin $cap_gate Y spare_hrdata_25
join_pin $read25_buffer A spare_hrdata_25

# the spares that now serve stay untouchable by any later repair, as they were
foreach inst $used {
  [$block findInst $inst] setDoNotTouch 1
}
foreach db_net $held_nets {
  $db_net setDoNotTouch 1
}

# records
set stream [open $stage_dir/used_spares.txt w]
puts $stream "# generated by flow/spare_patch.tcl: spare cells that release 1.2 uses"
set functions [dict create \
  $flop "IRQ_ENABLE\[2\] KEY_ERROR enable bit (u_regs.irq_enable\[2\]), last flop of chain 0" \
  $enable_inverter "IRQ_ENABLE\[2\] true output" \
  $hold_gate "IRQ_ENABLE\[2\] write or hold" \
  $data_gate "IRQ_ENABLE\[2\] synchronous hresetn reset" \
  $irq_inverter "irq, complement of the release 1.1 terms" \
  $irq_gate "irq, KEY_ERROR term" \
  $select_gate "IRQ_ENABLE read select" \
  $read_gate "IRQ_ENABLE\[2\] read enable" \
  $read2_gate "hrdata\[2\] IRQ_ENABLE\[2\] term" \
  $read2_inverter "hrdata\[2\] output" \
  $cap_inverter "CAP read select complement" \
  $cap_gate "hrdata\[25\] CAP\[25\]"]
foreach inst $used {
  puts $stream "$inst [master_of $inst] [dict get $functions $inst]"
}
close $stream

set stream [open $stage_dir/register_match.txt w]
puts $stream "# generated by flow/spare_patch.tcl: spare flop, RTL register, polarity"
puts $stream "$flop u_regs.irq_enable\[2\] same"
close $stream

set stream [open $stage_dir/changed_nets.txt w]
puts $stream "# generated by flow/spare_patch.tcl: nets whose connections changed"
foreach net [lsort [dict keys $changed]] {
  puts $stream $net
}
close $stream
puts "spare patch: [llength $used] spares used, [dict size $changed] nets changed, no cell added, removed or resized"

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_def $stage_dir/$::env(DESIGN_NAME).def
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/$::env(DESIGN_NAME).v
