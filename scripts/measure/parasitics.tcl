# Parasitic annotation count

# Count the drivers that lack parasitics and drive a load. The report indents drivers by one space and a
# partly annotated driver's missing loads by two; a driver whose net has no load (an unused macro
# output) needs none. Fails above the limit.
proc check_parasitics {limit} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "cannot parse report_parasitic_annotation: $text"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S.*\S)\s*$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "report_parasitic_annotation names $name, which is no pin"
    }
    set net [$pin net]
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  puts "Drivers without parasitics: $unannotated, partly annotated: $partial; $unloaded of them drive no load"
  if {[llength $loaded] > $limit} {
    puts "Loaded drivers without full parasitics: [lrange $loaded 0 9]"
    fail "[llength $loaded] drivers with loads lack parasitics, more than $limit"
  }
  puts "Loaded drivers without full parasitics: [llength $loaded] (at most $limit)"
}
