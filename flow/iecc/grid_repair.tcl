# Top level supply straps over the partition, drawn again after global routing

# The partition draws its current through its M6 straps, and M8 is the only horizontal layer that carries it to the
# VDD_SW bumps, 40 um either side of its centre line. The floorplan's M8 straps there (1.6 um every 20 um for each
# net) read 19.4% of drop on VDD_SW in a trial with the current spread along the partition's straps; M8 straps of
# 2.0 um, the layer's maximum width, alternating VSS and VDD_SW every 2.5 um, read 2.1%. M8 and M9 carry no signals,
# so they can be drawn again on the globally routed top, and M7 is drawn again ahead of detailed routing.
source $::env(PROJECT_ROOT)/flow/lib/bumps.tcl
source $::env(PROJECT_ROOT)/flow/lib/floorplan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set partition [lindex [macro_instances check_cache] 0]
set halo 1.08
set edge [$partition getBBox]
set partition_x [ord::dbu_to_microns [$edge xMin]]
set partition_y [ord::dbu_to_microns [$edge yMin]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set reach [ord::microns_to_dbu $halo]
set x0 [expr {[$edge xMin] - $reach}]
set y0 [expr {[$edge yMin] - $reach}]
set x1 [expr {[$edge xMax] + $reach}]
set y1 [expr {[$edge yMax] + $reach}]

# Take the partition's grid off: all of VDD_SW, and VSS on M6 to M9 inside the partition's halo
foreach swire [[$block findNet VDD_SW] getSWires] {
  odb::dbSWire_destroy $swire
}
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layer [$via getBottomLayer]
    } else {
      set layer [$box getTechLayer]
    }
    if {[$layer getName] ni {M6 M7 M8 M9}} {
      continue
    }
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "Grid: $removed VSS shapes taken off over the partition"

# Draw the partition's grid again: M7 pairs every 2.7 um, M8 alternating VSS and VDD_SW every 2.5 um with VSS on
# the core's VSS tracks, so that the straps that join VSS across the partition's edge still meet, and M9 under the
# bumps at the layer's maximum width.
# Sign-off draws the partition's current at its centre line, one point on each M6 supply pin, so the top's drop
# piles up in the 0.288 um pins between that line and the nearest M7 straps. One VDD_SW and VSS pair sits astride
# the centre line and the pairs repeat every 2.7 um, where the floorplan has them every 10.8 um. A design-time
# analysis (OpenROAD's analyze_power_grid with sign-off's sheet resistances and bump points, on the eighth
# routing's database with this grid drawn again) read VDD_SW 8.52% before and 6.50% after, VSS 5.92% and 3.89%.
# M7 carries few signals at the top (14 mm of 870 mm on the eighth routing), and this runs before detailed routing.
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW
define_pdn_grid -name partition -voltage_domains CORE -macro -instances [$partition getName] \
  -halo [list $halo $halo $halo $halo]
set centre [expr {([ord::dbu_to_microns [$edge xMin]] + [ord::dbu_to_microns [$edge xMax]]) / 2}]
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 \
  -offset [expr {fmod($centre - 0.544 - $partition_x + 2.7 * 100, 2.7)}] -nets {VDD_SW VSS}
set vss_offset [expr {fmod([bump_strap VSS $::bump_offset] - $partition_y + 5.0 * 100, 5.0)}]
add_pdn_stripe -grid partition -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $vss_offset -nets {VSS VDD_SW}
foreach net {VDD_SW VSS} {
  add_pdn_stripe -grid partition -layer M9 -width 2.0 -pitch $::strap_pitch \
    -offset [strap_offset $net $partition_x] -nets $net
}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}
add_pdn_connect -grid partition -layers {M8 M9} -cut_pitch 0.114
pdngen
pdngen -reset

# Add VDD and VSS straps on M8 and M9 midway between the floorplan's, outside the partition. The worst point of both
# nets was a reorder register file (ninth routing), in a band of 3 to 4% of drop over the south-west quarter between
# the bumps, so the straps that spread the bumps' current are doubled there and everywhere else. They stand 4.4 um
# from the nearest floorplan strap and 2.4 um from each other. pdngen stops them at the partition's edge and lands
# their vias on the floorplan's M7 straps, so M7 gets no new wire. The design-time estimate
# (flow/iecc/grid_estimate.tcl, ninth routing's database and peak-phase power) read VDD 4.28% before and 2.79%
# after, VSS 3.89% and 3.16%; VDD_SW stays at 6.50%.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name midway -voltage_domains CORE
foreach net {VDD VSS} {
  add_pdn_stripe -grid midway -layer M8 -width $::strap_width -pitch $::strap_pitch \
    -offset [expr {fmod([strap_offset $net $core_y] + $::strap_pitch / 2, $::strap_pitch)}] -nets $net
  add_pdn_stripe -grid midway -layer M9 -width $::strap_width -pitch $::strap_pitch \
    -offset [expr {fmod([strap_offset $net $core_x] + $::strap_pitch / 2, $::strap_pitch)}] -nets $net
}
add_pdn_connect -grid midway -layers {M7 M8}
add_pdn_connect -grid midway -layers {M8 M9} -cut_pitch 0.114
pdngen
pdngen -reset
