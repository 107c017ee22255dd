include = "signoff/texture_bank.limits.toml"
design = "designs/texture_bank.json"

[files]
synth = "build/texture_bank/synth/synth.v"
def = "build/texture_bank/eco/texture_bank.def"
gds = "build/texture_bank/eco/texture_bank.gds"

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

# Port budgets of the bank against the mean clock arrival at its registers. Every bank port
# meets a register of its bank station beside the bank's edge, which takes 150 ps on each
# side of the cycle; the tester's shift budget of 2.5 ns is the top's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.150]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
