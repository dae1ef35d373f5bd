# Clock arrival at the port registers

proc fail {message} {
  puts "FAIL port_skew: $message"
  exit 1
}

foreach name {SKEW_DATABASE LEVEL MODE MODE_SDC CORNER CORNER_LIBS SPEF SHARE_PCT LEAST_PS UNANNOTATED_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
foreach file [list $::env(SKEW_DATABASE) $::env(MODE_SDC) $::env(SPEF) {*}$::env(CORNER_LIBS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Port register clock arrival of $::env(LEVEL), mode $mode, corner $corner"
puts "Window: $::env(SHARE_PCT)% of the period or $::env(LEAST_PS) ps from the clock's mean arrival, whichever is wider, as signoff holds ASAP7 port registers; the specification sets none of its own"

# Load the corner, the layout and its parasitics
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(SKEW_DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, since loads set by the SDC are timed wrongly until then
read_spef $::env(SPEF)
source [file join [file dirname [info script]] parasitics.tcl]
check_parasitics $::env(UNANNOTATED_LIMIT)
worst_slack -max

# Find the clock arrival of each register, midway between early and late. Clock gates, dividers and macros
# are no sinks of the tree, so they are left out.
proc arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
  if {$path eq "NULL" || ![regexp {\^?(?:min|max) (\S+) \^ \(clock prop} [$path tag] -> clock]} {
    return {}
  }
  return [list $clock [expr {[$path arrival] * 1e12}]]
}
set dividers [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} continue
    set buffer [$source instance]
    foreach input [get_pins -quiet -of_objects $buffer -filter "direction == input"] {
      set net [$input net]
      if {$net eq "NULL"} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set dividers [get_full_name [$driver instance]] 1
      }
    }
  }
}
set arrivals [dict create]
set sinks [dict create]
set skipped 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [dict exists $dividers [get_full_name $instance]]} {
    incr skipped
    continue
  }
  dict set sinks [get_full_name $instance] 1
  set early [arrival $pin min]
  set late [arrival $pin max]
  if {![llength $early] || ![llength $late] || [lindex $early 0] ne [lindex $late 0]} {
    incr unclocked
    continue
  }
  set clock [lindex $late 0]
  set edge [expr {[[sta::find_clock $clock] time rise] * 1e12}]
  dict set arrivals [get_full_name $instance] [list $clock [expr {([lindex $early 1] + [lindex $late 1]) / 2 - $edge}]]
}
puts "Clocked registers: [dict size $arrivals] ($skipped clock gates, dividers and macros left out)"

# OpenSTA passes no clock through a clock gate whose enable is held at 1, as in scan shift, so the registers
# behind it have no arrival here.
puts "Registers without a propagated clock: $unclocked"
if {![dict size $arrivals]} {
  fail "no register has a propagated clock arrival"
}

# Find the registers that port paths start or end at, by tracing the netlist through combinational cells
# from each input that has a clocked input delay and back from each output that has a finite slack, never
# through a pin that case analysis holds constant or into the clock network. Path searches (find_timing_paths) ran for more
# than ten minutes in scan shift.
proc is_block {instance} {
  return [[[sta::sta_to_db_inst $instance] getMaster] isBlock]
}
proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}
proc is_timed {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}
proc has_clocked_arrival {pin} {
  if {[is_constant $pin]} {
    return 0
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {$path ne "NULL" && [regexp {\^?(?:min|max) \S+ [v^] } [$path tag]]}]
}
proc port_net {port} {
  set net [sta::find_net [get_full_name $port]]
  if {$net eq "NULL"} {
    set net [[sta::get_port_pin_error port $port] net]
  }
  return [expr {$net eq "NULL" ? {} : [list $net]}]
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set port_registers [dict create]
set unmeasured [dict create]
set seen [dict create]
set front {}
foreach port [all_inputs -no_clocks] {
  if {[has_clocked_arrival [sta::get_port_pin_error port $port]]} {
    lappend front {*}[port_net $port]
  }
}
set timed_inputs [llength $front]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[is_constant $load] || [sta::is_clock $load] || [dict exists $clock_pins [get_full_name $load]]} continue
      set instance [$load instance]
      set name [get_full_name $instance]
      if {[dict exists $sinks $name]} {
        if {![dict exists $arrivals $name]} {
          dict set unmeasured $name 1
        } elseif {[is_timed $load]} {
          dict set port_registers $name 1
        }
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {![is_block $instance]} {
        foreach output [get_pins -quiet -of_objects $instance -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend next [$output net]
          }
        }
      }
    }
  }
  set front $next
}
set seen [dict create]
set front {}
foreach port [all_outputs] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    lappend front {*}[port_net $port]
  }
}
set timed_outputs [llength $front]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[is_constant $driver]} continue
      set instance [$driver instance]
      set name [get_full_name $instance]
      if {[dict exists $sinks $name]} {
        if {![dict exists $arrivals $name]} {
          dict set unmeasured $name 1
        } elseif {[is_timed $driver]} {
          dict set port_registers $name 1
        }
        continue
      }
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {![is_block $instance]} {
        foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
          if {[$input net] ne "NULL"} {
            lappend next [$input net]
          }
        }
      }
    }
  }
  set front $next
}
set unmeasured [dict keys $unmeasured]
puts "Port registers: [dict size $port_registers], from $timed_inputs timed inputs and $timed_outputs timed outputs"
if {[llength $unmeasured]} {
  puts "Registers reached from ports without a clock arrival: [llength $unmeasured], such as [lrange $unmeasured 0 2]"
}

# Compare each clock's port registers with the mean over all its registers
set failures 0
set clocks [lsort -unique [lmap {name entry} $arrivals {lindex $entry 0}]]
foreach clock $clocks {
  set all {}
  set at_ports {}
  set worst_name ""
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] ne $clock} continue
    lappend all [lindex $entry 1]
    if {[dict exists $port_registers $name]} {
      lappend at_ports [list $name [lindex $entry 1]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set period [get_property [get_clocks $clock] period]
  set bar [expr {max($::env(SHARE_PCT) / 100.0 * $period, $::env(LEAST_PS))}]
  puts [format "Clock %s: %d registers, arrival min %.1f, mean %.1f, max %.1f ps" $clock [llength $all] \
    [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all]]
  if {![llength $at_ports]} {
    puts "  no port register"
    continue
  }
  set times [lmap entry $at_ports {lindex $entry 1}]
  set worst 0.0
  set over 0
  foreach entry $at_ports {
    lassign $entry name time
    set off [expr {abs($time - $mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_name $name
    }
    if {$off > $bar} {
      incr over
    }
  }
  puts [format "  %d port registers: arrival min %.1f, mean %.1f, max %.1f ps; spread against the mean %+.1f to %+.1f ps" \
    [llength $at_ports] [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
  puts [format "  window %.1f ps (%g%% of %.1f ps, or %g ps if more); worst %.1f ps at %s; %d over" \
    $bar $::env(SHARE_PCT) $period $::env(LEAST_PS) $worst $worst_name $over]
  puts [format "RESULT %s %s %s %s ports %d mean %.1f worst %.1f window %.1f %s" $::env(LEVEL) $mode $corner $clock \
    [llength $at_ports] $mean $worst $bar [expr {$over ? "FAIL" : "PASS"}]]
  if {$over} {
    incr failures
  }
}
if {[llength $unmeasured]} {
  fail "[llength $unmeasured] registers that ports reach in $::env(LEVEL), $mode at $corner, have no clock arrival to judge"
}
if {$failures} {
  fail "$failures clocks of $::env(LEVEL) in $mode at $corner have port registers outside the window"
}
puts "PASS port_skew: $::env(LEVEL) $mode $corner"
exit 0
