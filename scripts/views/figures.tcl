# Timing figures of a session

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return inf
  }
  return [format %.3f $value]
}

# List the worst and total slack, then the worst slack through each signal port, one figure a line
proc timing_figures {} {
  set lines {}
  foreach side {max min} name {setup hold} {
    lappend lines "worst_$name [figure [worst_slack -$side]]"
    lappend lines "total_$name [figure [total_negative_slack -$side]]"
  }
  set ports {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output inout}} {
      lappend ports [list [get_full_name $port] $port]
    }
  }
  foreach entry [lsort -index 0 $ports] {
    lassign $entry name port
    lappend lines "port_setup $name [figure [get_property $port slack_max]]"
    lappend lines "port_hold $name [figure [get_property $port slack_min]]"
  }
  return $lines
}
