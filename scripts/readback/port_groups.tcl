# port groups of the block, as name, side of the path and ports
set port_groups {
  {key_in        from {key_valid key_last key_data[*]}}
  {key_ready     to   {key_ready}}
  {act_rd_req    to   {act_rd_valid act_rd_addr[*]}}
  {act_rd_ready  from {act_rd_ready}}
  {act_rdata     from {act_rdata_valid act_rdata[*]}}
  {act_rdata_rdy to   {act_rdata_ready}}
  {act_wr_req    to   {act_wr_valid act_wr_addr[*] act_wr_data[*]}}
  {act_wr_ready  from {act_wr_ready}}
  {gather_out    to   {gather_valid gather_last gather_data[*]}}
  {gather_ready  from {gather_ready}}
  {ahb_in        from {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready hresetn}}
  {ahb_out       to   {hreadyout hresp hrdata[*]}}
  {irq           to   {irq}}
}

proc worst_slack {paths} {
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst setup and hold path of every grouped port, in ports$suffix.json and paths$suffix.rpt
# Each entry holds the path search's slack and the timer's JSON report, whose check with the
# least slack gives the clock reconvergence pessimism removal of that path.
proc report_port_groups {out_dir {suffix {}}} {
  set out [open $out_dir/ports$suffix.json w]
  puts $out "\["
  set separator " "
  set worst {}
  foreach group $::port_groups {
    lassign $group name side patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      puts "FAIL: group $name matches no port"
      exit 1
    }
    foreach port $ports {
      foreach delay {max min} {
        set slack [worst_slack [find_timing_paths -$side $port -path_delay $delay]]
        set report null
        if {$slack ne {}} {
          with_output_to_variable report {
            report_checks -$side $port -path_delay $delay -format json
          }
          if {![dict exists $worst $name $delay] || $slack < [lindex [dict get $worst $name $delay] 1]} {
            dict set worst $name $delay [list $port $slack]
          }
          set slack [format %.4f $slack]
        } else {
          set slack null
        }
        puts $out "$separator{\"group\": \"$name\", \"side\": \"$side\", \"port\": \"[get_full_name $port]\",\
          \"delay\": \"$delay\", \"slack\": $slack, \"report\": $report}"
        set separator ","
      }
    }
  }
  puts $out "\]"
  close $out

  # the worst path of each group in full, for reading
  set out [open $out_dir/paths$suffix.rpt w]
  foreach group $::port_groups {
    lassign $group name side patterns
    foreach delay {max min} check {setup hold} {
      if {![dict exists $worst $name $delay]} {
        puts $out "group $name, $check: no timed path\n"
        continue
      }
      lassign [dict get $worst $name $delay] port slack
      puts $out "group $name, $check, worst port [get_full_name $port]"
      with_output_to_variable text {
        report_checks -$side $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2
      }
      puts $out $text
    }
  }
  close $out
  puts "ports: [llength [get_ports [concat {*}[lmap group $::port_groups {lindex $group 2}]]]] in [llength $::port_groups] groups"
}
