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
