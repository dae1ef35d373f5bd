`verilator_config

// Correctable flags reach the reorder buffer a cycle earlier as detect_correctable
lint_off -rule UNUSEDSIGNAL -file "*rtl/reorder_buffer.sv" -match "*'decode_correctable'*"

// The package holds sizes for every unit
lint_off -rule UNUSEDPARAM -file "*rtl/iecc_pkg.sv"

// Kit and macro models lie outside this unit
lint_off -file "*tb/models/*"
