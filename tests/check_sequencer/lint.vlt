`verilator_config

// The package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/iecc_pkg.sv"

// The bypass bit of the decode side band serves the reorder buffer only
lint_off -rule UNUSEDSIGNAL -file "*rtl/check_sequencer.sv" -match "*'decode_sideband'*"
