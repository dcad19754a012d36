# Both modes hold scan_en and test_mode by case analysis, so the timer gives their buffer trees no
# slew, while sign-off checks slew on every pin all the same. Slew repair and the electrical
# report run with those cases lifted, and the cases are set back afterwards.
proc with_mode_ports_free {body} {
  set held {}
  foreach port [get_ports {scan_en test_mode}] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      unset_case_analysis $port
      lappend held $port $value
    }
  }
  catch {uplevel 1 $body} result options
  foreach {port value} $held {
    set_case_analysis $value $port
  }
  return -options $options $result
}
