`verilator_config

// Scan ports are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/check_cache.sv" -match "*'scan_in'*"

// Tag row bits 31:24 and 63:56 are written as zero and never compared
lint_off -rule UNUSEDSIGNAL -file "*rtl/cache_lookup.sv" -match "*'tag_read_data'*"

// The clock-gate cell model holds its latch in a plain always block
lint_off -rule LATCH -file "*tb/models/asap7_cells.v"
lint_off -rule DECLFILENAME -file "*tb/models/asap7_cells.v"
