# Timing summary of a placed database

source $::env(SCRIPTS_DIR)/util.tcl
set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "report_timing: $file is missing"
  }
}
puts "Timing of [file tail $database] with [file tail $sdc]"

# Load the libraries, the database and the constraints
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
read_sdc $sdc
estimate_parasitics -placement

# Report the worst slacks over the corners
puts "summary:"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Show the worst setup paths and the worst hold path
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
