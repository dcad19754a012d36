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

proc worst_path {side ports delay} {
  set worst {}
  foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# ports with a timed path, worst setup and hold slack of each group, and the worst paths in full
proc report_port_groups {out_dir} {
  set table [open $out_dir/groups.txt w]
  set paths_file $out_dir/paths.rpt
  close [open $paths_file w]
  foreach group $::port_groups {
    lassign $group name side patterns
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
      puts "FAIL: group $name matches no port"
      exit 1
    }
    set timed {0 0}
    foreach port $ports {
      foreach delay {max min} index {0 1} {
        if {[get_property $port slack_$delay] < 1e29} {
          lset timed $index [expr {[lindex $timed $index] + 1}]
        }
      }
    }
    set row [list $name $side [llength $ports] {*}$timed]
    foreach delay {max min} {
      set path [worst_path $side $ports $delay]
      if {$path eq {}} {
        lappend row none - - -
        continue
      }
      set point [expr {$side eq "from" ? "startpoint" : "endpoint"}]
      set port [get_property $path $point]
      with_output_to_variable text {
        report_checks -$side $port -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2
      }
      # the printed report must carry the same worst slack
      set printed [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack \(} $text] {set value}]
      if {$printed eq {} || abs([tcl::mathfunc::min {*}$printed] - [get_property $path slack]) > 0.01} {
        puts "FAIL: group $name: report_checks gives slack {$printed}, the path search [get_property $path slack]"
        exit 1
      }
      if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> pessimism]} {
        puts "FAIL: group $name: no clock reconvergence pessimism line in the report"
        exit 1
      }
      lappend row [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.2f $pessimism]
      set out [open $paths_file a]
      puts $out "group $name, [expr {$delay eq "max" ? "setup" : "hold"}]"
      puts $out $text
      close $out
    }
    puts $table [join $row " "]
    puts [join $row " "]
  }
  close $table

  # slack of every grouped port, to compare port by port
  set table [open $out_dir/ports.txt w]
  foreach group $::port_groups {
    lassign $group name side patterns
    foreach port [get_ports $patterns] {
      set slacks [lmap delay {max min} {
        set value [get_property $port slack_$delay]
        expr {$value < 1e29 ? [format %.2f $value] : "none"}
      }]
      puts $table [join [list $name [get_full_name $port] {*}$slacks] " "]
    }
  }
  close $table
}
