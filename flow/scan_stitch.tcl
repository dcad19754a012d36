set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The register or other cell behind a net, looking through buffers and inverters.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order inside a box: columns about stitch_column_um wide, up and down in turn, an
# even count so that the chain starts and ends at the bottom, near the scan pins.
proc serpentine {flops} {
  global dbu
  if {[llength $flops] == 0} {
    return {}
  }
  set xs {}
  foreach flop $flops {
    lappend xs [lindex [center $flop] 0]
  }
  set x_low [tcl::mathfunc::min {*}$xs]
  set x_high [expr {[tcl::mathfunc::max {*}$xs] + 1}]
  set columns [expr {2 * max(1, round(($x_high - $x_low) / ($::env(SCAN_COLUMN_UM) * $dbu) / 2.0))}]
  set width [expr {double($x_high - $x_low) / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set members($column) {}
  }
  foreach flop $flops {
    lassign [center $flop] x y
    set column [expr {min($columns - 1, int(($x - $x_low) / $width))}]
    lappend members($column) [list $y $x $flop]
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -real $direction -index 0 $members($column)] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# scan flops by clock domain and synchronizer first stages
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  set domain($inst) $port
  if {$port eq $::env(SCAN_FABRIC_CLOCK)} {
    lappend fabric_flops $inst
  } elseif {$port eq $::env(SCAN_CORE_CLOCK)} {
    lappend core_flops $inst
  } else {
    error "scan: [$inst getName] is clocked from '$port', not from a scan clock"
  }
}
set first_stages {}
foreach inst [concat $fabric_flops $core_flops] {
  set source [source_of [[$inst findITerm D] getNet]]
  if {$source ne "" && [info exists domain($source)] && $domain($source) ne $domain($inst)} {
    lappend first_stages $inst
    set first_stage($inst) 1
  }
}

# chain 0 on the fabric clock, the others share the core flops by x
set chains [list [serpentine $fabric_flops]]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [center $inst] 0] [lindex [center $inst] 1] $inst]
}
set by_x [lsort -real -index 0 [lsort -real -index 1 $by_x]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set low [expr {$chain * $count / $core_chains}]
  set high [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip {}
  foreach item [lrange $by_x $low $high] {
    lappend strip [lindex $item 2]
  }
  lappend chains [serpentine $strip]
}

# A chain must not end on a synchronizer's first stage, so such a flop is moved off the end.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  set keep $last
  while {$keep >= 0 && [info exists first_stage([lindex $flops $keep])]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$keep != $last} {
    set moved [lindex $flops $keep]
    set flops [linsert [lreplace $flops $keep $keep] end $moved]
    lset chains $chain $flops
  }
}

# stitch
set new_nets 0
proc net_of_output {inst pin} {
  global block new_nets
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_net_[incr new_nets]"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that only a tie cell drives, directly or through buffers, with the cells that
# are then left without loads.
proc remove_constant {net port} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master_name [[$driver getMaster] getName]
  if {[string match TIE* $master_name]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  } elseif {[string match BUF* $master_name]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    remove_constant $input $port
  } else {
    error "scan: $port is driven by [$driver getName] ($master_name), not by a tie cell"
  }
}

set report [open $::env(FLOW_BUILD)/place/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no scan_in or scan_out port for chain $chain"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of_output $flop QN]
  }

  # the RTL ties scan_out low; the tie and its buffer go and the port moves to the last QN
  set out_net [$scan_out getNet]
  if {$out_net ne "NULL"} {
    $scan_out disconnect
    remove_constant $out_net "scan_out\[$chain\]"
  }
  $scan_out connect $previous

  set clock [expr {$chain == 0 ? $::env(SCAN_FABRIC_CLOCK) : $::env(SCAN_CORE_CLOCK)}]
  puts $report "chain $chain clock $clock length [llength $flops] scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}
puts $report "first_stages [llength $first_stages]"
foreach inst $first_stages {
  puts $report "  [$inst getName]"
}
close $report
puts "scan: [llength $chains] chains, fabric [llength $fabric_flops] flops, core [llength $core_flops] flops, [llength $first_stages] synchronizer first stages"
