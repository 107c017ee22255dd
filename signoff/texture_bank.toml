include = "signoff/texture_bank.limits.toml"
design = "designs/texture_bank.json"

[files]
synth = "build/texture_bank/synth/synth.v"
def = "build/texture_bank/final/texture_bank.def"
gds = "build/texture_bank/final/texture_bank.gds"

[[mode]]
name = "func"
sdc = ["constraints/texture_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/texture_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/models/fakeram7_64x21.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
