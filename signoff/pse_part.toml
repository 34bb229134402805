include = "signoff/pse_part.limits.toml"
design = "designs/pse_part.json"

[files]
synth = "build/pse_part/final/pse_part_synth.v"
def = "build/pse_part/final/pse_part.def"
gds = "build/pse_part/final/pse_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_part.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/pse_bank_log.sv", "tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized from the top, so test_mode has nothing to bypass inside it and stands only as a port of the interface"

[[allow]]
what = "unread_input"
names = ["spare_in"]
reason = "spare inputs for a metal-only fix, which the top ties low until a fix connects them"

[[allow]]
what = "constant_output"
names = ["spare_out"]
reason = "spare outputs for a metal-only fix, driven low by tie cells until a fix connects them"
