include = "signoff/texture_cache.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/texture_cache/synth/synth.v"
def = "build/texture_cache/final/texture_cache.def"
gds = "build/texture_cache/final/texture_cache.gds"

[[mode]]
name = "func"
sdc = ["constraints/texture_cache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texture_cache.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[macro]]
name = "texture_bank"
lef = "build/texture_bank/abstract/texture_bank.lef"
gds = "build/texture_bank/eco/texture_bank.gds"
lib = { slow = "build/texture_bank/abstract/texture_bank_slow.lib", fast = "build/texture_bank/abstract/texture_bank_fast.lib", typical = "build/texture_bank/abstract/texture_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
