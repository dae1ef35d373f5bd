# Top level scan chains

# Stitch chains 0 to 13 between the top's own scan ports; chains 14 and 15 run inside the partition
set ports {}
for {set index 0} {$index < 14} {incr index} {
  lappend ports "scan_in\[$index\]" "scan_out\[$index\]"
}
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
stitch_scan_chains $ports 5.0 $::env(RESULTS_DIR)/scan_chains.txt

# Connect the supplies of the new cells
source $::env(PROJECT_ROOT)/flow/iecc/setup.tcl
