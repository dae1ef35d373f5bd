# Repair on a routed database

# Extract a routed database in a session of its own and time its routes with the same parasitics at every corner.
# extract_parasitics drops the router's patches from the database it runs on, which left 9,326 minimum-area
# violations in the partition's routes.
proc read_routed_parasitics {database name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(RESULTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Time the routes again with parasitics that an earlier call extracted
proc reread_routed_parasitics {name} {
  foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# Report slack, slew and capacitance, and return 1 when something misses
proc report_routed_timing {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance misses" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $cap > 0}]
}

# Every cell's master and place
proc cell_records {} {
  set records [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $records
}

# Legalize the cells that are new or resized since the records were taken, with the others held in place
proc legalize_changed_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
