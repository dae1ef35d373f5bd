# Check of a written mode constraint file

proc fail {message} {
  puts "FAIL views_sdc: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set top [setting TOP_MODULE]
set netlist [setting NETLIST]
set libraries [setting CORNER_LIBS]
set written [setting WRITTEN_SDC]
set figures_file [setting FIGURES]
set unannotated_limit [setting UNANNOTATED_LIMIT]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $netlist $written $figures_file {*}$libraries {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Check of [file tail $written] in a session of its own"

# Refuse a file that sources other Tcl or asks for the mean clock arrival
set file [open $written]
set text [read $file]
close $file
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  if {[regexp {(?:^|[;\[\{])\s*(source|at_mean_arrival|mean_clock_arrival)\s} $line -> command]
      || [regexp {(/opt/signoff|::clock_arrival)} $line -> command]} {
    fail "[file tail $written] line $line_number uses $command, so it is not plain SDC: [string range $line 0 99]"
  }
}

# Read the corner, the netlist and its parasitics
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
if {![link_design $top]} {
  fail "link_design $top failed; see the warnings above"
}
if {$spef ne ""} {
  read_spef $spef
  source [file join [file dirname [info script]] .. measure parasitics.tcl]
  check_parasitics $unannotated_limit
} else {
  puts "No parasitics given: the figures below are of the netlist alone"
}

# Read the written constraints alone
if {[catch {read_sdc $written} message]} {
  fail "read_sdc [file tail $written]: $message"
}

# Compare every figure with the session that read the project's constraints
source [file join [file dirname [info script]] figures.tcl]
set figures [timing_figures]
set file [open $figures_file]
set original [split [string trim [read $file]] "\n"]
close $file
puts "Original constraints: [lindex $original 0], [lindex $original 2]"
puts "Written constraints:  [lindex $figures 0], [lindex $figures 2]"

proc same {a b} {
  if {$a eq "inf" || $b eq "inf"} {
    return [expr {$a eq $b}]
  }
  return [expr {abs($a - $b) <= 0.01}]
}

set expected {}
foreach line $original {
  dict set expected [lrange $line 0 end-1] [lindex $line end]
}
set found {}
foreach line $figures {
  dict set found [lrange $line 0 end-1] [lindex $line end]
}
set differences {}
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    lappend differences "$key: $value, missing here"
  } elseif {![same $value [dict get $found $key]]} {
    lappend differences "$key: $value, here [dict get $found $key]"
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    lappend differences "$key: missing, here $value"
  }
}

set summary [format "%s %s %s original setup %s hold %s written setup %s hold %s" $level $mode $corner \
  [dict get $expected worst_setup] [dict get $expected worst_hold] [dict get $found worst_setup] [dict get $found worst_hold]]
if {[llength $differences]} {
  puts "RESULT $summary, [llength $differences] of [dict size $expected] figures differ FAIL"
  foreach line [lrange $differences 0 9] {
    puts "  $line"
  }
  fail "[file tail $written] does not time as the project's constraints do"
}
puts "RESULT $summary, all [dict size $expected] figures equal PASS"
exit 0
