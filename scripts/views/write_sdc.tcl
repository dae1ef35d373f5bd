# Mode constraints for the hand-off views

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
set database [setting DATABASE]
set libraries [setting CORNER_LIBS]
set mode_sdcs [setting MODE_SDCS]
set project_root [setting PROJECT_ROOT]
set output [setting WRITTEN_SDC]
set figures_file [setting FIGURES]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $database {*}$libraries {*}[lmap sdc $mode_sdcs {file join $project_root $sdc}] {*}$spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Constraints of $level in $mode at $corner, read as sign-off reads them"

# Read the corner and the final layout
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $database
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "No parasitics given: the figures below are of the netlist alone"
}

# Source the mode's constraints from the project's root on the built tree, then propagate every clock
set ::clock_tree_built 1
set here [pwd]
cd $project_root
foreach sdc $mode_sdcs {
  if {[catch {uplevel #0 [list source $sdc]} message]} {
    fail "$sdc: $message"
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Read the parasitics again, because the budgets' arrival queries keep each net's model from before the loads
if {$spef ne ""} {
  read_spef $spef
}

# Record the figures that the written constraints must give
source [file join [file dirname [info script]] figures.tcl]
set figures [timing_figures]
set file [open $figures_file w]
puts $file [join $figures "\n"]
close $file
puts "Original constraints: [lindex $figures 0], [lindex $figures 2]"

# Write the constraints as the timer holds them
write_sdc -no_timestamp -digits 4 $output.timer
set file [open $output.timer]
set body [read $file]
close $file
file delete $output.timer

# Put a title above the constraints
set file [open $output w]
puts $file "# $level, $mode at $corner: constraints with the port budgets resolved"
puts -nonewline $file $body
close $file
set budgets [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin} $body]
puts "Wrote [file tail $output]: $budgets port delays against a reference pin"
puts "Preset and clear arcs: sta_preset_clear_arcs_enabled $::sta_preset_clear_arcs_enabled"
exit 0
