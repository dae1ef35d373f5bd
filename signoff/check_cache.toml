include = "signoff/check_cache.limits.toml"
design = "designs/check_cache.json"
patience = 2

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]
