# Both modes hold scan_en by case analysis, so the timer gives its buffer tree no slew, while
# sign-off checks slew on every pin all the same. Slew repair and the electrical report run with
# that one case lifted, and the case is set back afterwards.
proc with_scan_enable_free {body} {
  set port [get_ports scan_en]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    unset_case_analysis $port
  }
  catch {uplevel 1 $body} result options
  if {$value in {0 1}} {
    set_case_analysis $value $port
  }
  return -options $options $result
}
