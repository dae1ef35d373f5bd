include = "signoff/check_cache.limits.toml"
design = "designs/check_cache.json"
patience = 2

[files]
synth = "build/check_cache/results/asap7/check_cache/base/1_2_yosys.v"
odb = "build/check_cache/results/asap7/check_cache/base/6_final.odb"
gds = "build/check_cache/results/asap7/check_cache/base/6_final.gds"

[[mode]]
name = "func_on"
sdc = ["constraints/check_cache_func_on.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/check_cache_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# The top's register files appear only in the top-level bench, which tests this partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Port budgets of the partition, derived in the specification from the top's cycle budget
[[timing.port]]
name = ["bank_read_*"]
modes = ["func_on"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["bank_check*"]
modes = ["func_on"]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["lookup_*", "result_*", "pin_query_*", "fill_*", "update_*", "reset", "invalidate", "idle"]
modes = ["func_on"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Scan data in the functional mode, budgeted as the other registered ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func_on"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops become scan flip-flops after the floorplan and the chains are stitched by the flow"

# Memory power for the workload, from the specification's estimate for an active macro
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_128x64 = 2.0 }
# Count the power over the bench's peak phase (random reads, every check line missed, with full-rate writes), which
# runs from cycle 81 to cycle 8187 (90 to 9,096 ns) of the workload run, so that the drop is the peak's and not the
# whole run's average
from_ns = 100
to_ns = 9090
