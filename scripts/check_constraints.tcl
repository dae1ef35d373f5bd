# Constraint check on a placed database

source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "check_constraints: $file is missing"
  }
}
puts "Checking [file tail $sdc] on [file tail $database]"

# Load the libraries and the database
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints, keeping every message
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set failures 0
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $messages]
if {[llength $warnings]} {
  puts "FAIL constraints: [llength $warnings] warnings while reading [file tail $sdc]"
  foreach line $warnings {
    puts "  $line"
  }
  incr failures
} else {
  puts "PASS constraints: every name in [file tail $sdc] matches"
}

# Look for endpoints that no constraint reaches
proc unconstrained_endpoints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::redirectStringEnd]
  if {[regexp {There (?:is|are) \d+ unconstrained endpoints?\.\n((?:  \S+\n?)+)} $messages -> list]} {
    return [lmap pin [split [string trim $list] "\n"] {string trim $pin}]
  }
  return {}
}

# Read back the constraints as the timer holds them
set written $::env(OBJECTS_DIR)/[file rootname [file tail $sdc]]_written.sdc
write_sdc -no_timestamp $written
set file [open $written]
set commands [split [string map {"\\\n" " "} [read $file]] "\n"]
close $file

# Leave out the output ports that a plain false path reaches, since those are untimed on purpose, and the scan
# outputs, which have no timed driver until the chains are stitched
set false_outputs {}
set held_ports {}
foreach command $commands {
  if {[regexp {^set_false_path\s+-to\s} $command]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      lappend false_outputs $port
    }
  }
  if {[regexp {^set_case_analysis 1 } $command]} {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      lappend held_ports $port
    }
  }
}
proc counted {endpoints} {
  global false_outputs
  return [lmap pin $endpoints {expr {$pin in $false_outputs || [string match scan_out* $pin] ? [continue] : $pin}}]
}
set unconstrained [unconstrained_endpoints]
set unstitched [lmap pin $unconstrained {expr {[string match scan_out* $pin] && $pin ni $false_outputs ? $pin : [continue]}}]
if {[llength $unstitched]} {
  puts "OPEN endpoints: [llength $unstitched] scan outputs without a timed driver until the chains are stitched"
}
set unconstrained [counted $unconstrained]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift the registers
# behind the gates and the paths they start look unconstrained; signoff times them. Count only the endpoints
# that stay unconstrained with the test enable left free.
set enable_ports {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $held_ports} {
        dict set enable_ports [$bterm getName] 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
  }
}
if {[llength $unconstrained] && [dict size $enable_ports]} {
  set before [llength $unconstrained]
  unset_case_analysis [get_ports [dict keys $enable_ports]]
  set unconstrained [counted [unconstrained_endpoints]]
  puts "INFO endpoints: [expr {$before - [llength $unconstrained]}] behind clock gates whose test enable\
    ([dict keys $enable_ports]) is held at 1"
}

if {[llength $unconstrained]} {
  puts "FAIL endpoints: [llength $unconstrained] unconstrained [lrange $unconstrained 0 9]"
  incr failures
} else {
  puts "PASS endpoints: every endpoint is constrained"
}

if {$failures} {
  puts "CHECK FAILED: [file tail $sdc], $failures failures"
  exit 1
}
puts "CHECK PASSED: [file tail $sdc]"
