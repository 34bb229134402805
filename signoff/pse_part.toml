include = "signoff/pse_part.limits.toml"
design = "designs/pse_part.json"

[files]
synth = "build/pse_part/synth/pse_part.v"
def = "build/pse_part/final/pse_part.def"
gds = "build/pse_part/final/pse_part.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/pse_bank_log.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]
