# Tap cells beside the keep-out

# Remove the taps that landed inside a hard placement blockage, which the detailed placer rejects (DPL-0033).
# The tap columns stand 25 um apart, so every cell beside the keep-out stays within reach of a tap.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "Removed $removed tap cells inside the keep-out"
