include = ["signoff/iecc.limits.toml", "flow/iecc/bumps.toml"]
design = "designs/iecc.json"
patience = 4

[files]
synth = "build/iecc/results/asap7/iecc/base/1_2_yosys.v"
odb = "build/iecc/results/asap7/iecc/base/6_final.odb"
gds = "build/iecc/results/asap7/iecc/base/6_final.gds"

# Modes: func_on is the main one
[[mode]]
name = "func_on"
sdc = ["constraints/iecc_func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/iecc_func_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/iecc_scan_shift.sdc"]

# Scan data in the functional modes, budgeted as the other registered ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_on", "func_off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Memories with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The hardened check-line cache partition
[[macro]]
name = "check_cache"
lef = "build/check_cache/results/asap7/check_cache/base/check_cache.lef"
gds = "build/check_cache/results/asap7/check_cache/base/6_final.gds"
lib = { typical = "build/check_cache/results/asap7/check_cache/base/check_cache_typ.lib", slow = "build/check_cache/results/asap7/check_cache/base/check_cache_slow.lib", fast = "build/check_cache/results/asap7/check_cache/base/check_cache_fast.lib" }

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched by the flow"

# Lockup latch of the scan chain that passes from the core tree to the AXI4-Lite tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch, open while the core clock is low, holds the last core flop's shift data for half a cycle where chain 13 enters the axi_clk flops"

# Ports that the interface specification fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every AXI4-Lite response is OKAY (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["fe_req_addr[0]", "fe_req_addr[1]", "fe_req_addr[2]", "fe_req_addr[3]", "fe_req_addr[4]", "fe_req_addr[5]"]
reason = "a request names a 64-byte block, so address bits 5 to 0 are ignored (doc/interface.rst, Data layout and code)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the registers are 32 bits wide, so AXI4-Lite address bits 1 and 0 are ignored (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["fe_wd_last"]
reason = "the second beat of a write is taken as its last; fe_wd_last is expected to match but is not checked (doc/interface.rst, Writes)"

# Asynchronous resets, each released through its own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axil_aresetn"]
modes = ["func_on", "func_off"]
reason = "board resets, asserted asynchronously and released through two-flop synchronizers"

# Register file power for the workload, from the specification's estimate for a macro with both ports busy
[power]
macro_mw = { fakeregfile_128x64 = 3.5 }
# Count the power over the bench's peak phase (random reads, every check line missed, with full-rate writes), which
# runs from cycle 81 to cycle 8187 (90 to 9,096 ns) of the workload run, so that the drop is the peak's and not the
# whole run's average
from_ns = 100
to_ns = 9090
