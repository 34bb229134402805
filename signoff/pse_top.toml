include = "signoff/pse_top.limits.toml"
design = "design.json"

[vars]
part_views = "build/pse_top/part"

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

[[macro]]
name = "pse_part"
lef = "$part_views/pse_part.lef"
lib = { slow = "$part_views/pse_part_slow.lib", typical = "$part_views/pse_part_typical.lib", fast = "$part_views/pse_part_fast.lib" }
gds = "build/pse_part/final/pse_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's five chains are swapped and stitched in the layout, and the RTL drives their outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "out_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in both clock domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "out_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets while the chains shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds the scan inputs outside shift, and scan_en keeps every chain closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.write_gray", "u_output_fifo.read_gray"]
reason = "output FIFO pointers in Gray code, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.entries"]
reason = "FIFO words, read only after the synchronized write pointer shows them"
