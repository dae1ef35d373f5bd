# Scan flop replacement

# Replace each DFFHQN by the SDFH of its drive and Vt, except the flops that match a pattern in keep
proc swap_scan_flops {enable_port keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set listed 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    if {$listed} {
      lappend kept $name
      continue
    }

    # Record the flop's nets
    set nets {}
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "swap_scan_flops: $name has nothing on $pin"
      }
      dict set nets $pin $net
    }

    # Rebuild it under the same name as a scan flop
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net

    # Until the chains are stitched, each SI takes its own flop's output, which keeps the pin driven without
    # a net across the die.
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  }

  # Tell the timer that the netlist changed under it, or the next repair_timing trips an assertion in OpenSTA
  sta::network_changed_non_sdc

  puts "Scan flops: $swapped swapped to SDFH, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "  kept $name"
  }
}

# Scan chain stitching

# Net and instance that drive a net's clock, seen through buffers, inverters and clock gates, and the number of
# inversions on the way
proc clock_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV|ICG)} $master -> kind]} {
      set input [expr {$kind eq "ICG" ? "CLK" : "A"}]
      if {$kind eq "INV"} {
        incr inversions
      }
      set net [[[$driver getInst] findITerm $input] getNet]
      continue
    }
    return [list [$net getName] $inversions]
  }
  error "clock_root: no root within 32 stages of [$net getName]"
}

# Order flops along a snake of horizontal bands, west to east and back
proc snake_order {insts band_height} {
  set band [ord::microns_to_dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set position [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $position [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# Make a new net on an output port that a constant drives, and remove the tie cells and port buffers left
# without loads
proc free_output_port {bterm} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set pending [list $old]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
        puts "Scan: removed [$driver getName], which drove only [$bterm getName]"
        odb::dbInst_destroy $driver
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  set net [odb::dbNet_create $block "scan_port_[regsub -all {[\[\]]} [$bterm getName] _]"]
  $bterm connect $net
  return $net
}

# Place a new cell at a location and connect its pins to nets
proc add_cell {master_name name location connections} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "add_cell: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Location of a port's first pin, moved into the core
proc port_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

# Stitch every scan flop into chains between the port pairs given, by clock root and then by location. A lockup
# latch, open while its source clock is low, follows the last flop of each root inside a chain. Writes the chains
# to report, one line per flop.
proc stitch_scan_chains {ports band_height report} {
  set block [ord::get_db_block]
  set buffer BUFx2_ASAP7_75t_L
  set latch DLLx1_ASAP7_75t_L

  # Group the scan flops by clock root
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "stitch_scan_chains: [$inst getName] has no clock"
    }
    dict lappend groups [clock_root $clock_net] $inst
  }
  set roots [lsort -command {apply {{a b} {
    upvar 1 groups groups
    expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
  }}} [dict keys $groups]]
  set flops {}
  foreach root $roots {
    set members [dict get $groups $root]
    puts [format "Scan: clock root %s (%d inversions): %d flops" {*}$root [llength $members]]
    lappend flops {*}[lmap inst [snake_order $members $band_height] {list $inst $root}]
  }

  # Cut the sequence into chains of equal length
  set chain_count [expr {[llength $ports] / 2}]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "stitch_scan_chains: $total scan flops for $chain_count chains"
  }
  set channel [open $report w]
  puts $channel "# chain scan_in scan_out position flop clock_root"
  set start 0
  set index 0
  set lockups 0
  foreach {in_name out_name} $ports {
    set stop [expr {($index + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$stop - 1}]]
    set start $stop

    # Drive the first flop from the input port through a buffer
    set in_port [$block findBTerm $in_name]
    set out_port [$block findBTerm $out_name]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "stitch_scan_chains: no port $in_name or $out_name"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_port_[regsub -all {[\[\]]} $in_name _]"]
      $in_port connect $in_net
    }
    set chain_net [odb::dbNet_create $block "scan_chain_${index}_in"]
    add_cell $buffer "scan_in_buffer_$index" [port_location $in_port] [dict create A $in_net Y $chain_net]

    # Link each flop's scan input to the output before it
    set previous_root ""
    set previous_inst ""
    set position 0
    foreach member $members {
      lassign $member inst root
      if {$previous_root ne "" && $root ne $previous_root} {
        set latch_net [odb::dbNet_create $block "scan_chain_${index}_lockup_$lockups"]
        add_cell $latch "scan_lockup_$lockups" [$previous_inst getLocation] [dict create \
          D $chain_net CLK [[$previous_inst findITerm CLK] getNet] Q $latch_net]
        set chain_net $latch_net
        puts $channel "# lockup $index $position scan_lockup_$lockups [lindex $previous_root 0]"
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $chain_net
      set chain_net [[$inst findITerm QN] getNet]
      puts $channel "$index $in_name $out_name $position [$inst getName] [lindex $root 0]"
      set previous_root $root
      set previous_inst $inst
      incr position
    }

    # Drive the output port from the last flop through a buffer
    set out_net [free_output_port $out_port]
    add_cell $buffer "scan_out_buffer_$index" [port_location $out_port] [dict create A $chain_net Y $out_net]
    puts [format "Scan: chain %d from %s to %s, %d flops" $index $in_name $out_name [llength $members]]
    incr index
  }
  close $channel
  puts "Scan: $total flops in $chain_count chains, $lockups lockup latches, written to $report"
  sta::network_changed_non_sdc
}
