include = "signoff/agusan_slrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/agusan_slrx.v"
def = "build/final/agusan_slrx.def"
gds = "build/final/agusan_slrx.gds"

# modes, main first
[[mode]]
name = "fast"
sdc = ["constraints/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["constraints/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with the project's own simulation model
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_model.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram_model.sv", "tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram_model.sv", "tb/fakeram7_128x64.sv"]
