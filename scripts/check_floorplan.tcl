# Floorplan and scan check on a placed database

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "check_floorplan: $database is missing"
}
set level $::env(DESIGN_NAME)
if {$level ni {iecc check_cache}} {
  error "check_floorplan: no targets for $level"
}
puts "Checking the $level floorplan in [file tail $database]"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether outer covers inner, to within the 1 nm grid
proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  set grid 0.0015
  return [expr {$ox0 <= $ix0 + $grid && $oy0 <= $iy0 + $grid && $ix1 <= $ox1 + $grid && $iy1 <= $oy1 + $grid}]
}

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core [microns [$block getCoreArea]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {[lindex $core 2] - [lindex $core 0]}] [expr {[lindex $core 3] - [lindex $core 1]}]]

# Targets of each level
if {$level eq "iecc"} {
  set top_layer M7
  set pin_sides {
    fe_* {west {M4 M6}}
    sch_* {east {M4 M6}}
    dp_* {east {M4 M6}}
    s_axil_* {south {M5 M7}}
    pwr_* {south {M5 M7}}
    scan_* {south {M5 M7}}
    test_mode {south {M5 M7}}
    clk {south {M5 M7}}
    rst_n {south {M5 M7}}
  }
  set supplies {VDD VSS VDD_SW}
} else {
  set top_layer M6
  set pin_sides {
    * {south M5}
  }
  set supplies {VDD_SW VSS}
}

# Check the routing layer settings and the pins against the top signal layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check routing_setting [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), target $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check routing_pins [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "INFO routing_wires: $routed nets carry signal wires"

# Check each signal pin's edge and layer
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set target ""
  dict for {pattern target_side} $pin_sides {
    if {[string match $pattern $name]} {
      set target $target_side
      break
    }
  }
  if {$target eq ""} {
    lappend misplaced "$name (no edge assigned)"
    continue
  }
  lassign $target side layers
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name (not placed)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {$x0 <= $die_x0} {lappend edges west}
      if {$x1 >= $die_x1} {lappend edges east}
      if {$y0 <= $die_y0} {lappend edges south}
      if {$y1 >= $die_y1} {lappend edges north}
      if {$side ni $edges || $layer ni $layers} {
        lappend misplaced "$name ($edges $layer, target $side $layers)"
      }
    }
  }
  incr placed_pins
}
check pin_sides [expr {![llength $misplaced]}] \
  "$placed_pins signal pins, [llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc of_master {instances master} {
  set found {}
  foreach inst $instances {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Check each macro's placement: fixed, inside the core, on the manufacturing grid, apart from the others
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [microns [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name ([$inst getPlacementStatus])"
  }
  if {![contains $core $box]} {
    lappend illegal "$name (outside the core)"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name (off the manufacturing grid)"
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [microns [$other getBBox]]]} {
      lappend illegal "$name (overlaps [$other getName])"
    }
  }
}
check macro_placement [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] illegal [lrange $illegal 0 4]"

# Check the macro orientations: memories in mirrored pairs, pins facing the channel between them
proc check_pairs {name instances first} {
  set by_x {}
  foreach inst $instances {
    dict set by_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]] $inst
  }
  set ordered [lmap x [lsort -real [dict keys $by_x]] {dict get $by_x $x}]
  set faults {}
  foreach {west east} [lrange $ordered $first end] {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
      continue
    }
    set channel [expr {[ord::dbu_to_microns [[$east getBBox] xMin]] - [ord::dbu_to_microns [[$west getBBox] xMax]]}]
    set west_y [[$west getBBox] yMin]
    set east_y [[$east getBBox] yMin]
    if {$channel <= 0 || $west_y != $east_y} {
      lappend faults [format "%s and %s do not face a channel (%.2f um)" [$west getName] [$east getName] $channel]
    }
  }
  check $name [expr {![llength $faults]}] "[llength $ordered] macros, pairs facing inward [lrange $faults 0 3]"
  return $ordered
}

if {$level eq "iecc"} {
  set partition [of_master $macros check_cache]
  set reorder [of_master $macros fakeregfile_128x64]
  check macro_count [expr {[llength $partition] == 1 && [llength $reorder] == 4}] \
    "[llength $partition] partition, [llength $reorder] register files"
  set partition [lindex $partition 0]
  set partition_box [microns [$partition getBBox]]
  check partition_orientation [expr {[$partition getOrient] eq "R0"}] "[$partition getOrient], pins facing south"
  check partition_north [expr {abs([lindex $partition_box 3] - [lindex $core 3]) < 0.01}] \
    [format "upper edge %.2f um, core top %.2f um" [lindex $partition_box 3] [lindex $core 3]]
  set ordered [check_pairs reorder_pairs $reorder 0]
  set south_half [expr {$die_y0 + $die_height / 2}]
  set outside {}
  foreach inst $ordered {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {$y1 > $south_half || $x0 < $die_x0 + 0.12 * $die_width || $x1 > $die_x0 + 0.85 * $die_width} {
      lappend outside [$inst getName]
    }
  }
  check reorder_region [expr {![llength $outside]}] "register files in the south half between the bands $outside"
} else {
  set tag [of_master $macros fakeram7_128x64]
  set banks [of_master $macros fakeram_256x64]
  check macro_count [expr {[llength $tag] == 1 && [llength $banks] == 8}] "[llength $tag] tag macro, [llength $banks] banks"
  set tag_x [[lindex $tag 0] getLocation]
  set west_end 1
  foreach bank $banks {
    if {[lindex [$bank getLocation] 0] < [lindex $tag_x 0]} {
      set west_end 0
    }
  }
  check tag_west [expr {$west_end && [[lindex $tag 0] getOrient] eq "MY"}] \
    "tag macro at the west end, [[lindex $tag 0] getOrient], pins facing east"
  set ordered [check_pairs bank_pairs $banks 0]
  set row [lsort -unique [lmap bank $ordered {[$bank getBBox] yMin}]]
  check bank_row [expr {[llength $row] == 1}] "banks in one row"
}

# Check the process monitor's keep-out
if {$level eq "iecc"} {
  set keepout [list [expr {$die_x0 + 0.75 * $die_width - 7.5}] [expr {$die_y0 + 0.5 * $die_height - 7.5}] \
    [expr {$die_x0 + 0.75 * $die_width + 7.5}] [expr {$die_y0 + 0.5 * $die_height + 7.5}]]
  puts [format "Keep-out %.2f %.2f %.2f %.2f um" {*}$keepout]

  set blocked 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [contains [microns [$blockage getBBox]] $keepout]} {
      set blocked 1
    }
  }
  check keepout_placement_blockage $blocked "hard placement blockage over the keep-out"

  foreach layer {M1 M2 M3 M4} {
    set obstructed 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [contains [microns $box] $keepout]} {
        set obstructed 1
      }
    }
    check keepout_routing_blockage_$layer $obstructed "routing blockage on $layer over the keep-out"
  }

  # Global placement leaves cells overlapping blockages until they are legalized
  set intruders {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [microns [$inst getBBox]] $keepout]} {
      lappend intruders [$inst getName]
    }
  }
  if {[string match *_place_gp* [file tail $database]]} {
    puts "INFO keepout_cells: [llength $intruders] cells over the keep-out before legalization"
  } else {
    check keepout_cells [expr {![llength $intruders]}] "[llength $intruders] cells in the keep-out [lrange $intruders 0 4]"
  }

  set wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M2 M3 M4} && [overlaps [microns $box] $keepout]} {
          lappend wires "[$net getName] $layer"
        }
      }
    }
  }
  check keepout_wires [expr {![llength $wires]}] "[llength $wires] supply wires on M1 to M4 in the keep-out [lrange $wires 0 4]"

  set halo 2.16
  check keepout_partition [expr {[lindex $partition_box 1] - [lindex $keepout 3] >= $halo}] \
    [format "partition's lower edge %.2f um above the keep-out, halo %.2f um" \
      [expr {[lindex $partition_box 1] - [lindex $keepout 3]}] $halo]
}

# Check the starting utilization at the top, with the partition at its outline
if {$level eq "iecc"} {
  set report [open $::env(REPORTS_DIR)/synth_stat.txt]
  set cell_area 0.0
  foreach line [split [read $report] "\n"] {
    if {[regexp {^\s*\d+\s+([0-9.eE+]+)\s+\S+_ASAP7_75t_\S+\s*$} $line -> area]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $report
  set macro_area 0.0
  foreach inst $macros {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  check utilization [expr {abs($utilization - 54) <= 1}] \
    [format "%.1f%% at synthesis (cells %.0f um2, macros and partition %.0f um2, core %.0f um2), target 54 +- 1" \
      $utilization $cell_area $macro_area $core_area]
  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set placed_area [expr {$placed_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  puts [format "INFO utilization: %.1f%% as placed" [expr {100 * ($placed_area + $macro_area) / $core_area}]]
}

# Check the scan flops
set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
check scan_dont_use [expr {"DFFHQx4*" in $dont_use}] "DONT_USE_CELLS holds DFFHQx4*, which has no scan twin"
set plain {}
set listed {}
set scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan $inst
  } elseif {[string match DFF* $master]} {
    set name [$inst getName]
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {$excluded} {
      lappend listed $name
    } else {
      lappend plain "$name ($master)"
    }
  }
}
check scan_flops [expr {![llength $plain]}] \
  "[llength $scan] scan flops, [llength $listed] listed synchronizer flops, [llength $plain] others [lrange $plain 0 4]"
foreach pattern $::env(SCAN_EXCLUDE) {
  set matched [llength [lsearch -all -glob $listed $pattern]]
  check scan_exclusion_$pattern [expr {$matched > 0}] "$matched flops kept off the chains"
}
set floating {}
foreach inst $scan {
  if {[[$inst findITerm SE] getNet] eq "NULL"} {
    lappend floating [$inst getName]
  }
}
check scan_enable [expr {![llength $floating]}] "[llength $floating] scan flops with SE open [lrange $floating 0 4]"

# Check the chains against the stitching report: count, balance, and each link through buffers and lockup latches
proc link_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set iterm [[$driver getInst] findITerm A]
    } elseif {[regexp {^DLL} $master]} {
      set iterm [[$driver getInst] findITerm D]
    } else {
      return $driver
    }
  }
  return NULL
}

set chain_count [expr {$level eq "iecc" ? 14 : 2}]
set report [file join [file dirname $database] scan_chains.txt]
if {![file exists $report]} {
  check scan_chains 0 "no stitching report $report"
} else {
  set channel [open $report]
  set chains {}
  set listed_flops {}
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    # Split on spaces, since instance names hold backslashes that a list would drop
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 6} {
      error "check_floorplan: unparsed line in $report: $line"
    }
    lassign $fields chain in_port out_port position flop root
    dict lappend chains $chain [list $in_port $out_port $flop]
    lappend listed_flops $flop
  }
  close $channel
  set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
  check scan_chain_count [expr {[dict size $chains] == $chain_count}] \
    "[dict size $chains] chains, target $chain_count"
  check scan_chain_balance [expr {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths [lsort -integer -unique $lengths]"
  set scan_names [lsort [lmap inst $scan {$inst getName}]]
  check scan_chain_cover [expr {[lsort $listed_flops] eq $scan_names}] \
    "[llength $listed_flops] flops on chains, [llength $scan] scan flops"

  set broken {}
  dict for {chain members} $chains {
    set previous ""
    foreach member $members {
      lassign $member in_port out_port name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend broken "$name (missing)"
        continue
      }
      set source [link_source [$inst findITerm SI]]
      if {$previous eq ""} {
        set good [expr {$source ne "NULL" && [string match *BTerm* $source] && [$source getName] eq $in_port}]
      } else {
        set good [expr {$source ne "NULL" && $source eq [$previous findITerm QN]}]
      }
      if {!$good} {
        lappend broken "$name (chain $chain)"
      }
      set previous $inst
    }
    set port [$block findBTerm $out_port]
    set source [expr {$port eq "NULL" ? "NULL" : [link_source $port]}]
    if {$previous eq "" || $source ne [$previous findITerm QN]} {
      lappend broken "$out_port (chain $chain)"
    }
  }
  check scan_chain_links [expr {![llength $broken]}] "[llength $broken] broken links [lrange $broken 0 4]"
}

# Check the Vt mix: SLVT at most 28% of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  }
}
check slvt_share [expr {$cells > 0 && 100.0 * $slvt / $cells <= 28}] \
  [format "%d of %d cells SLVT (%.1f%%), limit 28%%" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# Check that every supply pin is connected and every supply has a grid
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply_pins [expr {![llength $open_supplies]}] "[llength $open_supplies] open supply pins [lrange $open_supplies 0 4]"
foreach name $supplies {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    check supply_$name 0 "no $name net"
    continue
  }
  set shapes 0
  foreach swire [$net getSWires] {
    incr shapes [llength [$swire getWires]]
  }
  utl::teeStringBegin
  set connected [check_power_grid -net $name -floorplanning -dont_require_terminals]
  set messages [utl::teeStringEnd]
  set islands [regexp -all {Unconnected shape} $messages]
  check supply_$name [expr {$shapes > 0 && $connected && !$islands}] \
    "$name has $shapes grid shapes, [expr {$islands ? "$islands unconnected" : "all connected"}]"
}
if {$level eq "iecc"} {
  set pin [$partition findITerm VDD_SW]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  check partition_supply [expr {$net ne "NULL" && [$net getName] eq "VDD_SW"}] \
    "partition's VDD_SW pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
}

if {$failures} {
  puts "CHECK FAILED: $level floorplan, $failures failures"
  exit 1
}
puts "CHECK PASSED: $level floorplan"
