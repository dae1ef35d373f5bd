# Bump grid and the straps under it

# The bumps sit on a 40 um grid whose first row and column are 20 um from the die's lower-left corner. M9 straps
# run under the bump columns and M8 straps along the bump rows, and again midway between them: VDD 2 um before
# the bump's centre, VSS 2 um after it, and VDD_SW 6 um before it over the partition, where it must not line up
# with a VDD strap that ends at the partition's edge. All of them lie under the 16 um pad.
set ::bump_pitch 40.0
set ::bump_offset 20.0
set ::strap_pitch 20.0
set ::strap_width 1.6
set ::strap_shift {VDD -2.0 VSS 2.0 VDD_SW -6.0}

# Bumps whose centres lie in the core box, so that each feeds straps under it, as {net x y}: VDD_SW and VSS over
# the partition's box, VDD and VSS alternating elsewhere
proc bump_sites {core partition} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  lassign $partition x0 y0 x1 y1
  set sites {}
  for {set row 0} {$::bump_offset + $row * $::bump_pitch < $core_y1} {incr row} {
    set y [expr {$::bump_offset + $row * $::bump_pitch}]
    for {set column 0} {$::bump_offset + $column * $::bump_pitch < $core_x1} {incr column} {
      set x [expr {$::bump_offset + $column * $::bump_pitch}]
      set power [expr {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1 ? "VDD_SW" : "VDD"}]
      set net [expr {($row + $column) % 2 ? "VSS" : $power}]
      lappend sites [list $net $x $y]
    }
  }
  return $sites
}

# Centre of the strap of a net under a bump centred at position
proc bump_strap {net position} {
  return [expr {$position + [dict get $::strap_shift $net]}]
}

# pdngen offset of a net's first strap centre from a grid's origin (um)
proc strap_offset {net origin} {
  set offset [expr {fmod([bump_strap $net $::bump_offset] - $origin, $::strap_pitch)}]
  return [expr {$offset < 0 ? $offset + $::strap_pitch : $offset}]
}
