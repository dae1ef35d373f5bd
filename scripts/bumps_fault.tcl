# Bad input for the bump list generator (scripts/bumps.tcl): the top's floorplan with every M9 shape of VDD taken
# off, so that no VDD bump has a point on a strap of its net. The generator must stop on it.
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "bumps fault: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "bumps fault: $database has no M9 shape of VDD to take off"
}
puts "Bumps fault: $removed M9 shapes of VDD taken off"
write_db $::env(FAULT_DATABASE)
