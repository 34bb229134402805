include = "signoff/pse_top.limits.toml"
design = "design.json"

[files]
synth = "build/pse_top/synth/pse_top.v"
def = "build/pse_top/final/pse_top.def"
gds = "build/pse_top/final/pse_top.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/pse_bank_log.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]
