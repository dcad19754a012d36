# Nets of the clock networks that reach no register or SRAM clock pin, traced from the clock
# ports through buffers and clock gates.
proc clock_trunk_nets {ports} {
  set block [ord::get_db_block]
  set trunks {}
  set level {}
  foreach port $ports {
    lappend level [[$block findBTerm $port] getNet]
  }
  while {$level ne {}} {
    set next {}
    foreach net $level {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          incr sinks
        }
      }
      if {$sinks == 0} {
        lappend trunks [$net getName]
      }
    }
    set level $next
  }
  return $trunks
}
