# Reset assertion timing

proc fail {message} {
  puts "FAIL reset_timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

set mode [setting MODE]
set corner [setting CORNER]
set sdc [setting MODE_SDC]
set top [setting TOP_MODULE]
set top_netlist [setting TOP_NETLIST]
set libraries [setting CORNER_LIBS]
set resets [setting RESETS]
set partition_netlist [optional PARTITION_NETLIST]
set top_spef [optional TOP_SPEF]
set partition_spef [optional PARTITION_SPEF]
foreach file [list $sdc $top_netlist {*}$partition_netlist {*}$top_spef {*}$partition_spef {*}$libraries] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Reset assertion timing of $top, mode $mode, corner $corner"

# Read the cells first, so that the session takes their ps and fF
foreach library $libraries {
  read_liberty $library
}

# Link the top, with the partition as a module when its netlist is given and by its Liberty otherwise
read_verilog $top_netlist
if {$partition_netlist ne ""} {
  read_verilog $partition_netlist
}
if {![link_design -no_black_boxes $top]} {
  fail "link_design $top failed; see the warnings above"
}

# Read the parasitics of each level, if given
proc read_parasitics {} {
  if {$::top_spef eq ""} {
    return
  }
  read_spef $::top_spef
  if {$::partition_spef ne ""} {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == [setting PARTITION_MODULE]" *]
    if {[llength $instances] != 1} {
      fail "expected one instance of [setting PARTITION_MODULE], found [llength $instances]"
    }
    read_spef -path [get_full_name $instances] $::partition_spef
  }
}
read_parasitics

# Read the mode's constraints, on the built tree when the layout's parasitics are given, unless the layout has no tree
set ::clock_tree_built [expr {$top_spef ne "" && [optional IDEAL_CLOCKS] ne "1"}]
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  puts "Ideal clocks"
}
if {$top_spef ne ""} {
  read_parasitics
  source [file join [file dirname [info script]] parasitics.tcl]
  check_parasitics [setting UNANNOTATED_LIMIT]
} else {
  puts "No parasitics given: no wires"
}
set arcs [expr {[info exists ::sta_preset_clear_arcs_enabled] ? $::sta_preset_clear_arcs_enabled : "unset"}]
puts "sta_preset_clear_arcs_enabled after [file tail $sdc]: $arcs"

# A pin that a timing check ends on, or an output port
proc is_endpoint {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  set found 0
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    if {[regexp {setup|recovery} [[$edges next] role]]} {
      set found 1
    }
  }
  $edges finish
  return $found
}

# Trace the fanout of a reset port to its endpoints, on through the outputs of every flop whose asynchronous set or
# clear it reaches. With arcs "enabled" the trace stops at constants, with "all" it follows the netlist alone.
# Returns the endpoints (name and whether it is a port), the flop outputs passed and the pins where the trace stopped.
proc reset_fanout {port arcs} {
  set endpoints [dict create]
  set flops [dict create]
  set stopped [dict create]
  set frontier [list $port]
  while {[llength $frontier]} {
    set next {}
    foreach pin [get_fanout -from $frontier -endpoints_only -flat -trace_arcs $arcs] {
      set name [get_full_name $pin]
      if {![is_endpoint $pin]} {
        dict set stopped $name 1
        continue
      }
      dict set endpoints $name [get_property $pin is_port]
      if {[get_property $pin is_port]} continue
      foreach edge [get_timing_edges -from $pin] {
        set output [get_property $edge to_pin]
        set output_name [get_full_name $output]
        if {[get_property $output direction] ne "output" || [dict exists $flops $output_name]} continue
        dict set flops $output_name 1
        lappend next $output
      }
    }
    set frontier $next
  }
  return [list $endpoints $flops $stopped]
}

# Judge each reset: every endpoint of its fanout reached by a timed path, and no negative slack
set failures {}
foreach {name outputs} $resets {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "no port $name"
  }
  lassign [reset_fanout $port enabled] expected flops stopped
  lassign [reset_fanout $port all] wired
  set held [expr {[dict size $wired] - [dict size $expected]}]
  set sources [lmap pin [dict keys $flops] {file dirname $pin}]
  set beyond [lmap pin [dict keys $expected] {expr {[file dirname $pin] in $sources ? [continue] : $pin}}]
  set ports [dict keys [dict filter $expected value 1]]
  puts [format "%s: %d endpoints past %d flop outputs (%s), %d of them output ports; %d more held by constants" \
    $name [dict size $expected] [dict size $flops] [join [dict keys $flops] " "] [llength $ports] $held]

  # Find the worst timed path to each endpoint
  set paths [find_timing_paths -from $port -path_delay max -group_path_count [expr {[dict size $expected] + 100}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set clocks [dict create]
  foreach path $paths {
    set pin [get_full_name [$path pin]]
    if {![dict exists $expected $pin]} continue
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $reached $pin]} {
      set clock [$path target_clk]
      dict incr clocks [expr {$clock eq "NULL" ? "no clock" : [get_name $clock]}]
    }
    if {![dict exists $reached $pin] || $slack < [dict get $reached $pin]} {
      dict set reached $pin $slack
    }
  }
  set unreached [lmap pin [dict keys $expected] {expr {[dict exists $reached $pin] ? [continue] : $pin}}]
  set worst {}
  foreach pin [dict keys $expected] {
    if {[dict exists $reached $pin] && ($worst eq "" || [dict get $reached $pin] < [lindex $worst 0])} {
      set worst [list [dict get $reached $pin] $pin]
    }
  }
  puts [format "%s: %d of %d endpoints reached by timed paths (%s)" $name \
    [expr {[dict size $expected] - [llength $unreached]}] [dict size $expected] \
    [join [lmap {clock count} $clocks {format "%d on %s" $count $clock}] ", "]]
  if {[llength $worst]} {
    puts [format "%s: worst slack %.1f ps at %s" $name {*}$worst]
    report_checks -from $port -to [lindex $worst 1] -path_delay max -fields {fanout} -digits 1
  }

  # Where the mode holds the synchronized reset released, it reaches nothing past its synchronizers
  if {![llength $beyond]} {
    puts "$name: held released in $mode, so it reaches only its synchronizers ([dict size $stopped] pins held)"
  } else {
    set missing [lmap output $outputs {expr {$output in $ports ? [continue] : $output}}]
    if {[llength $missing]} {
      lappend failures "$name does not reach the gated outputs [join $missing { }]"
    }
  }
  if {[llength $unreached]} {
    lappend failures "[llength $unreached] endpoints of $name reached by no timed path: [lrange $unreached 0 9]"
  }
  if {[llength $worst] && [lindex $worst 0] < 0} {
    lappend failures [format "%s has negative slack, %.1f ps at %s" $name {*}$worst]
  }
}

foreach failure $failures {
  puts "FAIL reset_timing: $mode $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS reset_timing: $mode $corner: every reset reaches each endpoint of its fanout by a timed path with no negative slack"
exit 0
