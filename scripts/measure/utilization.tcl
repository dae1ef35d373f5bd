# Starting utilization at the top

proc fail {message} {
  puts "FAIL utilization: $message"
  exit 1
}

foreach name {UTILIZATION_DATABASE SYNTH_DATABASE PARTITION_MODULE TARGET_PCT LOW_PCT HIGH_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(UTILIZATION_DATABASE)
set synthesized $::env(SYNTH_DATABASE)
foreach file [list $database $synthesized] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
puts "Utilization of [file tail $database], with the cell area of [file tail $synthesized]"
read_db $database
set block [ord::get_db_block]

# Sum the areas by kind of master
proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set partition_area 0.0
set cells 0
set physical 0
set partitions 0
array set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $::env(PARTITION_MODULE)} {
    set partition_area [expr {$partition_area + [area $master]}]
    incr partitions
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    incr macros($name)
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL}} {
    set physical_area [expr {$physical_area + [area $master]}]
    incr physical
  } else {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
  }
}
if {$partitions != 1} {
  fail "expected one $::env(PARTITION_MODULE) instance, found $partitions: this is not the top level"
}
if {!$cells} {
  fail "no standard cell in $database"
}

# Sum the synthesized cell area, before scan flip-flops replace plain ones
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synthesized
set synth_area 0.0
set synth_cells 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(PARTITION_MODULE)} continue
  set synth_area [expr {$synth_area + [area $master]}]
  incr synth_cells
}
if {!$synth_cells} {
  fail "no standard cell in $synthesized"
}

# Report the parts
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um = %.1f um2" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "Standard cells: %d, %.1f um2 at synthesis; %d, %.1f um2 in %s" $synth_cells $synth_area \
  $cells $cell_area [file tail $database]]
puts [format "Tap, fill and decap cells: %d, %.1f um2" $physical $physical_area]
foreach name [lsort [array names macros]] {
  puts "Macros $name: $macros($name)"
}
puts [format "Macros: %.1f um2; partition outline: %.1f um2" $macro_area $partition_area]

# Judge the synthesized cells, macros and the partition outline over the core
set utilization [expr {100.0 * ($synth_area + $macro_area + $partition_area) / $core_area}]
set in_database [expr {100.0 * ($cell_area + $macro_area + $partition_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $physical_area + $macro_area + $partition_area) / $core_area}]
puts [format "Utilization with the cells of %s: %.2f%%, and with tap, fill and decap cells too: %.2f%%" \
  [file tail $database] $in_database $with_taps]
set window [format "%.1f to %.1f%%" $::env(LOW_PCT) $::env(HIGH_PCT)]
set message [format "%.2f%% (synthesized cells, macros and the partition outline over the core), target %s%%; the project's tolerance is %s, since the specification gives none" \
  $utilization $::env(TARGET_PCT) $window]
if {$utilization < $::env(LOW_PCT) || $utilization > $::env(HIGH_PCT)} {
  fail $message
}
puts "PASS utilization: $message"
exit 0
