set stage_dir $::env(FLOW_BUILD)/patch
set load_from $::env(FLOW_BUILD)/start/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

# names in queries
proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_of {reference} {
  lassign $reference kind first second
  switch -- $kind {
    @port {
      # an input port reaches logic only through its own buffer
      set net [get_nets -quiet -of_objects [get_ports [pattern $first]]]
      set buffered 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[string match BUF* [get_property $cell ref_name]]} {
          set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          set buffered 1
          break
        }
      }
      # an input that nothing read before gets a buffer of its own
      if {!$buffered && [get_property [get_ports [pattern $first]] direction] eq "input"} {
        set buffer [string map {[ _ ] _} eco_input_$first]
        make_instance $buffer [get_lib_cells $::input_buffer_cell]
        make_net ${buffer}_net
        connect_pin [get_full_name $net] $buffer/A
        connect_pin ${buffer}_net $buffer/Y
        lappend ::added $buffer
        lappend ::touched [get_full_name $net] ${buffer}_net
        set net [get_nets ${buffer}_net]
      }
    }
    @pin {
      set net [get_nets -quiet -of_objects [get_pins [pattern $first/$second]]]
    }
    default {
      if {[get_nets -quiet [pattern $reference]] eq ""} {
        make_net $reference
        lappend ::touched $reference
      }
      return $reference
    }
  }
  if {$net eq ""} {
    error "patch: $reference has no net"
  }
  set name [get_full_name $net]
  lappend ::touched $name
  return $name
}

proc outputs_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isFiller]} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|TAPCELL|DECAP|FILLER)} [$master getName]]}]
}

# gates without loads before the patch are left as they are
set dead_before {}
foreach inst [$block getInsts] {
  if {[sweepable $inst] && [outputs_unloaded $inst]} {
    lappend dead_before [$inst getName]
  }
}
puts "patch: [llength $dead_before] gates had no load before the patch"

set input_buffer_cell BUFx2_ASAP7_75t_R
set patch_file $stage_dir/patch.txt
set touched {}
set added {}
set rewired 0
set new_registers {}
set scan_enable [get_full_name [get_nets -of_objects [get_ports scan_en]]]

# new registers as scan flops, and new gates
set stream [open $patch_file]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    register {
      lassign $words - name master
      if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
        error "patch: no scan flop for $name ($master)"
      }
      # the database keeps the brackets of a register's name escaped, as the start's registers have them
      odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] [pattern $name]
      connect_pin $scan_enable [pattern $name]/SE
      lappend added [pattern $name]
    }
    cell {
      lassign $words - name master
      make_instance $name [get_lib_cells $master]
      lappend added $name
    }
  }
}

# connections of the new cells, and the changed points
foreach line $lines {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    connect {
      set name [lindex $words 1]
      set pin [lindex $words 2]
      connect_pin [net_of [lrange $words 3 end]] [pattern $name]/$pin
    }
    clock {
      set name [lindex $words 1]
      connect_pin [net_of [lrange $words 2 end]] [pattern $name]/CLK
      lappend new_registers $name
    }
    rewire {
      set name [lindex $words 1]
      set pin [lindex $words 2]
      set old [get_nets -of_objects [get_pins [pattern $name/$pin]]]
      lappend touched [get_full_name $old]
      disconnect_pin [get_full_name $old] [pattern $name/$pin]
      connect_pin [net_of [lrange $words 3 end]] [pattern $name/$pin]
      incr rewired
    }
    drive_port {
      # the port keeps its output buffer, whose input takes the new cone
      set port [lindex $words 1]
      set port_net [get_nets -of_objects [get_ports [pattern $port]]]
      set driver [get_pins -of_objects $port_net -filter "direction == output"]
      if {[llength $driver] != 1 || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        error "patch: $port is not driven by one buffer"
      }
      set buffer [get_full_name [get_cells -of_objects $driver]]
      set old [get_nets -of_objects [get_pins [pattern $buffer]/A]]
      lappend touched [get_full_name $old]
      disconnect_pin [get_full_name $old] [pattern $buffer]/A
      connect_pin [net_of [lrange $words 2 end]] [pattern $buffer]/A
      incr rewired
    }
  }
}
puts "patch: [llength $added] cells added, $rewired points rewired"

# the scan input takes the flop's own output until the chains are stitched after placement
foreach name $new_registers {
  connect_pin [get_full_name [get_nets -of_objects [get_pins [pattern $name]/QN]]] [pattern $name]/SI
}

# dead gates
set swept {}
set keep [dict create]
foreach name $dead_before {
  dict set keep $name 1
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $keep $name] || ![sweepable $inst] || ![outputs_unloaded $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    lappend swept "$name [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } else {
        lappend touched [$net getName]
      }
    }
    set changed 1
  }
}
set stream [open $stage_dir/swept.txt w]
puts $stream "# generated by flow/patch.tcl: gates left without a load by the patch, removed"
foreach item $swept {
  puts $stream $item
}
close $stream
puts "patch: [llength $swept] dead gates swept"

# nets whose pins changed, for the router
set stream [open $stage_dir/touched_nets.txt w]
foreach name [lsort -unique $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $stream $name
  }
}
close $stream
set stream [open $stage_dir/added.txt w]
foreach name $added {
  puts $stream $name
}
close $stream

write_db $stage_dir/$::env(DESIGN_NAME).odb
write_verilog -remove_cells {FILLER* TAPCELL*} $stage_dir/$::env(DESIGN_NAME).v
