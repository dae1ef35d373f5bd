# Check-line cache scan chains

# Stitch both chains between the partition's scan ports
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl
stitch_scan_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1]} 5.0 $::env(RESULTS_DIR)/scan_chains.txt

# Connect the supplies of the new cells
source $::env(PROJECT_ROOT)/flow/check_cache/setup.tcl
