# Floorplan queries

# Instances of a macro master, sorted by name
proc macro_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Width and height of an instance's master in um
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Area of the standard cells in um2
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}

# Port names that match any of the glob patterns, in dictionary order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Place groups of pins on consecutive stretches of one edge between from and to (um), each in proportion to its size
# and in name order, evenly spaced and taking the layers in turn. groups is a list of {name patterns} pairs.
proc place_pin_groups {edge from to layers groups} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set length 0.2

  # Collect each layer's tracks across the edge
  set tracks {}
  foreach layer $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge in {left right}} {
      dict set tracks $layer [lmap y [$grid getGridY] {ord::dbu_to_microns $y}]
    } else {
      dict set tracks $layer [lmap x [$grid getGridX] {ord::dbu_to_microns $x}]
    }
  }

  set total 0
  dict for {name patterns} $groups {
    incr total [llength [ports_matching $patterns]]
  }
  set step [expr {($to - $from) / double($total)}]
  set position [expr {$from + $step / 2}]
  set index 0
  dict for {name patterns} $groups {
    set ports [ports_matching $patterns]
    if {![llength $ports]} {
      error "place_pin_groups: no port matches $name ($patterns)"
    }
    puts [format "Pins %-15s %4d on the %s edge from %.1f um" $name [llength $ports] $edge $position]
    foreach port $ports {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

      # Take the layer's first track at or beyond the slot
      set candidates [dict get $tracks $layer]
      set slot [lindex $candidates [expr {[lsearch -real -sorted -bisect $candidates $position] + 1}]]
      if {$slot eq ""} {
        error "place_pin_groups: no $layer track beyond $position um for $port"
      }

      switch $edge {
        left {set location [list [expr {$length / 2}] $slot]; set size [list $length $width]}
        right {set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $slot]; set size [list $length $width]}
        bottom {set location [list $slot [expr {$length / 2}]]; set size [list $width $length]}
        top {set location [list $slot [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]]; set size [list $width $length]}
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
      set position [expr {$position + $step}]
      incr index
    }
  }
}
