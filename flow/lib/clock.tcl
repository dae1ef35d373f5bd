# Memory clock pins

# Disconnect the clock pins of the memories, so that the tree builder leaves them off its macro tree, and note the
# flops on the same net
proc detach_memory_clocks {pins} {
  set block [ord::get_db_block]
  set ::detached_clocks {}
  foreach inst [$block getInsts] {
    foreach pin $pins {
      lassign [split $pin /] master_name pin_name
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set iterm [$inst findITerm $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "detach_memory_clocks: [$inst getName]/$pin_name has no clock"
      }
      set flops {}
      foreach load [$net getITerms] {
        if {[regexp {^(SDFH|DFF)} [[[$load getInst] getMaster] getName]]} {
          lappend flops [[$load getInst] getName]
        }
      }
      if {[llength $flops] == 0} {
        error "detach_memory_clocks: no flop shares [$net getName] with [$inst getName]/$pin_name"
      }
      $iterm disconnect
      lappend ::detached_clocks [list [$inst getName] $pin_name [$net getName] $flops]
    }
  }
  puts "Clock: [llength $::detached_clocks] memory clock pins detached before the tree"
}

# Give each detached pin a clock buffer of its own, driven from the branch a given number of buffer levels above the
# nearest flop that shared its clock and placed at that branch's driver. The new buffer and its wire to the memory
# take the place of the levels skipped, so that the memory sees about the arrival of the flops around it.
proc hang_memory_clocks {levels master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set index 0
  foreach entry $::detached_clocks {
    lassign $entry inst_name pin_name root flops
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "hang_memory_clocks: $inst_name/$pin_name has no shape"
    }

    # Find the nearest flop, and the branch above its leaf
    set best ""
    set best_distance 0
    foreach name $flops {
      set flop [$block findInst $name]
      lassign [[$flop findITerm CLK] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    set branch [[$best findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
      foreach load [$branch getITerms] {
        set driver [$load getInst]
        if {[$load isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
          set branch [[$driver findITerm A] getNet]
          break
        }
      }
    }
    set location [list $pin_x $pin_y]
    foreach load [$branch getITerms] {
      if {[$load isOutputSignal]} {
        set location [[$load getInst] getLocation]
      }
    }

    # Add the memory's own buffer at the branch's driver
    set net [odb::dbNet_create $block "clknet_memory_$index"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "Clock: %s/%s on %s from %s, beside %s at %.1f um" $inst_name $pin_name [$buffer getName] \
      [$branch getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
  sta::network_changed_non_sdc
}
