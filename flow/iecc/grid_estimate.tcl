# Design-time static drop of one supply net of the top, to weigh power grid changes between runs
#
# This is an aid for drawing the grid, not a check: sign-off's ir stays the measure. It runs OpenROAD's
# analyze_power_grid on a top database with the sheet and cut resistances that sign-off uses, the bump points of
# flow/iecc/bumps.toml as the only sources, and each instance's power from a sign-off power run's instances.tsv.
# With GRID_ESTIMATE_REDRAW set, the script named there (such as flow/iecc/grid_repair.tcl) draws the grid again
# first, so that a change to it can be weighed on the last routed database in seconds. GRID_ESTIMATE_ADD is a list
# of instance names and watts added to the table's figures, as sign-off adds the partition's power from its own
# run and the architecture's figure for each SRAM.
#
#   GRID_ESTIMATE_ODB=build/iecc/results/asap7/iecc/base/6_final.odb \
#   GRID_ESTIMATE_POWER=build/signoff/iecc/power/instances.tsv GRID_ESTIMATE_NET=VDD_SW \
#   GRID_ESTIMATE_ADD="u_check_cache 0.0513" BUMPS_FILE=flow/iecc/bumps.toml PROJECT_ROOT=$PWD \
#   openroad -no_splash -exit flow/iecc/grid_estimate.tcl

foreach name {GRID_ESTIMATE_ODB GRID_ESTIMATE_POWER GRID_ESTIMATE_NET BUMPS_FILE} {
  if {![info exists ::env($name)]} {
    error "grid_estimate: $name is not set"
  }
}
foreach name {GRID_ESTIMATE_ODB GRID_ESTIMATE_POWER BUMPS_FILE} {
  if {![file exists $::env($name)]} {
    error "grid_estimate: $::env($name) is missing"
  }
}
set supply $::env(GRID_ESTIMATE_NET)

read_db $::env(GRID_ESTIMATE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(GRID_ESTIMATE_REDRAW)] && $::env(GRID_ESTIMATE_REDRAW) ne ""} {
  source $::env(GRID_ESTIMATE_REDRAW)
}

# Ohms per square and per cut, as sign-off sets them
dict for {layer ohms} {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
                       M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Instance power in watts from the total_w column
set file [open $::env(GRID_ESTIMATE_POWER)]
set header [split [gets $file] "\t"]
set name_column [lsearch $header instance]
set power_column [lsearch $header total_w]
if {$name_column < 0 || $power_column < 0} {
  error "grid_estimate: $::env(GRID_ESTIMATE_POWER) has no instance or total_w column"
}
set watts [dict create]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set watts [lindex $fields $name_column] [lindex $fields $power_column]
}
close $file
if {[info exists ::env(GRID_ESTIMATE_ADD)]} {
  foreach {name added} $::env(GRID_ESTIMATE_ADD) {
    if {![dict exists $watts $name]} {
      error "grid_estimate: $name is not in $::env(GRID_ESTIMATE_POWER)"
    }
    dict set watts $name [expr {[dict get $watts $name] + $added}]
  }
}
set loaded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr loaded
  }
}
if {$loaded == 0} {
  error "grid_estimate: no instance of the database has a power in $::env(GRID_ESTIMATE_POWER)"
}
puts "Grid estimate: $loaded instances with power"

# The net's bump points, 2 um squares on M9, become its only pin
set file [open $::env(BUMPS_FILE)]
set text [read $file]
close $file
if {![regexp "sources\\.$supply = \\\[(\[^\n\]*)\\\]" $text -> list]} {
  error "grid_estimate: $::env(BUMPS_FILE) lists no sources for $supply"
}
set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
if {[llength $points] == 0} {
  error "grid_estimate: no M9 point for $supply in $::env(BUMPS_FILE)"
}
set net [$block findNet $supply]
if {[llength [$net getBTerms]] > 0} {
  error "grid_estimate: $supply has ports in the database; the bump points would not be its only sources"
}
set port [odb::dbBTerm_create $net grid_estimate_source]
set pin [odb::dbBPin_create $port]
set half [ord::microns_to_dbu 1.0]
foreach {- x y} $points {
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] \
    [expr {$cy + $half}]
}
$pin setPlacementStatus FIRM
puts "Grid estimate: [expr {[llength $points] / 3}] bump points on $supply"
analyze_power_grid -net $supply
