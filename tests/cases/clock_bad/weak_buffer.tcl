set load_from $::env(FLOW_BUILD)/final/$::env(DESIGN_NAME).odb
set tree_built 1
source $::env(FLOW_DIR)/load.tcl

# one clock buffer swapped for the smallest buffer: the root, which drives the first branching net
# from the clock port, so that every sink comes later by about the same time, or the leaf buffer
# with the most register clock pins, whose pins then see a slow edge
set kind $::env(WEAK_BUFFER)
set weak ""
if {$kind eq "root"} {
  set port [$block findBTerm $::env(CLOCK_REPORT_CLOCK)]
  if {$port eq "NULL"} {
    error "weak_buffer: no clock port $::env(CLOCK_REPORT_CLOCK)"
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set weak $inst
    set net [[$inst findITerm Y] getNet]
  }
} elseif {$kind eq "leaf"} {
  set most 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        incr pins
      }
    }
    if {$pins > $most} {
      set most $pins
      set weak $inst
    }
  }
} else {
  error "weak_buffer: WEAK_BUFFER is '$kind', not root or leaf"
}
if {$weak eq ""} {
  error "weak_buffer: no $kind buffer in the clock tree"
}

set weak_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set old_master [[$weak getMaster] getName]
if {$old_master eq [$weak_master getName]} {
  error "weak_buffer: [$weak getName] is already [$weak_master getName]"
}
$weak swapMaster $weak_master
puts "weak_buffer: $kind buffer [$weak getName] $old_master swapped for [$weak_master getName]"
write_db $::env(CLOCK_BAD_DIR)/$::env(DESIGN_NAME).odb
