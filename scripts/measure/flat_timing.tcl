# Flat timing across the hierarchy

proc fail {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set mode [setting MODE]
set corner [setting CORNER]
set sdc [setting MODE_SDC]
set top [setting TOP_MODULE]
set partition [setting PARTITION_MODULE]
set top_netlist [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set top_spef [setting TOP_SPEF]
set partition_spef [setting PARTITION_SPEF]
set libraries [setting CORNER_LIBS]
set unannotated_limit [setting UNANNOTATED_LIMIT]
set path_count [setting PATH_COUNT]
foreach file [list $sdc $top_netlist $partition_netlist $top_spef $partition_spef {*}$libraries] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Flat timing of $top with $partition inside, mode $mode, corner $corner"

# Read the cells first, so that the session takes their ps and fF
foreach library $libraries {
  read_liberty $library
}

# Link both levels, the partition as a module
read_verilog $top_netlist
read_verilog $partition_netlist
if {![link_design -no_black_boxes $top]} {
  fail "link_design $top failed; see the warnings above"
}
set instances [get_cells -hierarchical -quiet -filter "ref_name == $partition" *]
if {[llength $instances] != 1} {
  fail "expected one instance of $partition in $top, found [llength $instances]"
}
set instance [get_full_name $instances]
if {![get_property $instances is_hierarchical]} {
  fail "$instance is a leaf cell, so the partition's Liberty view was linked in place of its netlist"
}
set leaves 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] eq ""} {
    fail "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
  incr leaves
}
puts "Linked $leaves leaf cells, partition at $instance"

# Read the parasitics of each level
proc read_parasitics {} {
  read_spef $::top_spef
  read_spef -path $::instance $::partition_spef
}
read_parasitics

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Read the parasitics again, since loads set by the SDC are timed wrongly until then
read_parasitics

# Count drivers without parasitics
source [file join [file dirname [info script]] parasitics.tcl]
check_parasitics $unannotated_limit

# Report the worst slacks
set setup [worst_slack -max]
set hold [worst_slack -min]

# Count registers that no clock reaches. OpenSTA passes no clock through a clock gate whose enable is held
# at 1, as in scan shift, so the registers behind it would go untimed here without a word.
set untimed {}
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![string match "*(clock prop*" [$path tag]]} {
    lappend untimed [get_full_name $pin]
  }
}
puts "Register clock pins without a clock arrival: [llength $untimed] [lrange $untimed 0 2]"

puts [format "Worst setup slack %.1f ps, hold slack %.1f ps" $setup $hold]
report_tns -digits 1
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# Report paths across the partition boundary. A hierarchical pin has no slack of its own, so each port is
# judged at the leaf pins that it meets inside the partition: the loads of an input, the driver of an output.
# Searching paths through the hierarchical pins instead ran for half an hour in scan shift.
proc boundary {direction side} {
  set leaf_direction [expr {$direction eq "input" ? "input" : "output"}]
  set found {}
  foreach port [get_pins -quiet -of_objects [get_cells $::instance] -filter "direction == $direction"] {
    set net [sta::find_net [get_full_name $port]]
    if {$net eq "NULL"} {
      fail "no net inside the partition for [get_full_name $port]"
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne $leaf_direction
          || [llength [get_property $pin clocks]]} continue
      set slack [get_property $pin slack_$side]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        lappend found [list $slack [get_full_name $port] [get_full_name $pin]]
      }
    }
  }
  if {![llength $found]} {
    puts "No $side path through the partition's ${direction}s"
    return "none"
  }
  set found [lsort -real -index 0 $found]
  puts [format "Worst %s slack through the partition's %ss:" $side $direction]
  foreach entry [lrange $found 0 [expr {$::path_count - 1}]] {
    puts [format "  %9.1f ps  %s at %s" {*}$entry]
  }
  report_checks -through [get_pins [lindex $found 0 2]] -path_delay $side -digits 1
  return [format %.1f [lindex $found 0 0]]
}
set boundary {}
foreach direction {input output} {
  foreach side {max min} {
    lappend boundary $direction/$side [boundary $direction $side]
  }
}

# Record the result for the summary
set passed [expr {$setup >= 0 && $hold >= 0 && ![llength $untimed]}]
puts [format "RESULT %s %s setup %.1f hold %.1f %s %s" $mode $corner $setup $hold $boundary \
  [expr {$passed ? "PASS" : "FAIL"}]]
if {[llength $untimed]} {
  fail "[llength $untimed] registers in $mode at $corner have no clock arrival, so they are not timed"
}
if {!$passed} {
  fail [format "negative slack in %s at %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
}
exit 0
