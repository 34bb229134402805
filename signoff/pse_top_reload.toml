include = "signoff/pse_top.limits.toml"
design = "build/eco_reload/design.json"

[vars]
part_views = "build/pse_part/views"
top_dir = "build/eco_reload/top"
release_dir = "build/pse_top"

[files]
synth = "build/eco_reload/synth/pse_top.v"
def = "$top_dir/final/pse_top.def"
gds = "$top_dir/final/pse_top.gds"

# Start of the ECO: the routed top of release 2.0, rebuilt by make
[frozen]
start = "$release_dir/final/pse_top.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "ports", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The gate list's 30 nets (eco/reload/gates.txt: 11 tapped, 2 cut, 12 new, 5 tie) and a tenth,
# set before the fix was routed
[[goal]]
figure = "nets_rerouted"
max = 33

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
gated_by = ["u_fifo_reset_sync.write_hold", "u_fifo_reset_sync.read_hold"]
reason = "output FIFO pointers in Gray code, one bit changing at a time; each side's synchronizers are also cleared while that side is held in reset for the other side to see a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_out_reset_sync.g_retime.retime", "u_out_core_reset_sync.g_retime.retime"]
reason = "each domain's retimed copy of the other's reset, crossed back so that each output FIFO side stays in reset until the other has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_output_fifo.entries"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# Feed points of the chip's bumps, written by flow/pse_top/bumps.py from the routed layout
[power.sources]
VDD = [
  ["M9", 19.980, 19.000],
  ["M9", 19.980, 22.000],
  ["M9", 19.980, 25.000],
  ["M9", 19.980, 28.000],
  ["M9", 19.980, 31.000],
  ["M9", 28.620, 19.000],
  ["M9", 28.620, 22.000],
  ["M9", 28.620, 25.000],
  ["M9", 28.620, 28.000],
  ["M9", 28.620, 31.000],
  ["M9", 71.820, 19.000],
  ["M9", 71.820, 22.000],
  ["M9", 71.820, 25.000],
  ["M9", 71.820, 28.000],
  ["M9", 71.820, 31.000],
  ["M9", 80.460, 19.000],
  ["M9", 80.460, 22.000],
  ["M9", 80.460, 25.000],
  ["M9", 80.460, 28.000],
  ["M9", 80.460, 31.000],
  ["M9", 123.660, 19.000],
  ["M9", 123.660, 22.000],
  ["M9", 123.660, 25.000],
  ["M9", 123.660, 28.000],
  ["M9", 123.660, 31.000],
  ["M9", 175.500, 19.000],
  ["M9", 175.500, 22.000],
  ["M9", 175.500, 25.000],
  ["M9", 175.500, 28.000],
  ["M9", 175.500, 31.000],
  ["M9", 218.700, 19.000],
  ["M9", 218.700, 22.000],
  ["M9", 218.700, 25.000],
  ["M9", 218.700, 28.000],
  ["M9", 218.700, 31.000],
  ["M9", 227.340, 19.000],
  ["M9", 227.340, 22.000],
  ["M9", 227.340, 25.000],
  ["M9", 227.340, 28.000],
  ["M9", 227.340, 31.000],
  ["M9", 270.540, 19.000],
  ["M9", 270.540, 22.000],
  ["M9", 270.540, 25.000],
  ["M9", 270.540, 28.000],
  ["M9", 270.540, 31.000],
  ["M9", 279.180, 19.000],
  ["M9", 279.180, 22.000],
  ["M9", 279.180, 25.000],
  ["M9", 279.180, 28.000],
  ["M9", 279.180, 31.000],
  ["M9", 322.380, 19.000],
  ["M9", 322.380, 22.000],
  ["M9", 322.380, 25.000],
  ["M9", 322.380, 28.000],
  ["M9", 322.380, 31.000],
  ["M9", 331.020, 19.000],
  ["M9", 331.020, 22.000],
  ["M9", 331.020, 25.000],
  ["M9", 331.020, 28.000],
  ["M9", 331.020, 31.000],
  ["M9", 374.220, 19.000],
  ["M9", 374.220, 22.000],
  ["M9", 374.220, 25.000],
  ["M9", 374.220, 28.000],
  ["M9", 374.220, 31.000],
  ["M9", 426.060, 19.000],
  ["M9", 426.060, 22.000],
  ["M9", 426.060, 25.000],
  ["M9", 426.060, 28.000],
  ["M9", 426.060, 31.000],
  ["M9", 19.980, 69.000],
  ["M9", 19.980, 72.000],
  ["M9", 19.980, 75.000],
  ["M9", 19.980, 78.000],
  ["M9", 19.980, 81.000],
  ["M9", 28.620, 69.000],
  ["M9", 28.620, 72.000],
  ["M9", 28.620, 75.000],
  ["M9", 28.620, 78.000],
  ["M9", 28.620, 81.000],
  ["M9", 71.820, 69.000],
  ["M9", 71.820, 72.000],
  ["M9", 71.820, 75.000],
  ["M9", 71.820, 78.000],
  ["M9", 71.820, 81.000],
  ["M9", 80.460, 69.000],
  ["M9", 80.460, 72.000],
  ["M9", 80.460, 75.000],
  ["M9", 80.460, 78.000],
  ["M9", 80.460, 81.000],
  ["M9", 123.660, 69.000],
  ["M9", 123.660, 72.000],
  ["M9", 123.660, 75.000],
  ["M9", 123.660, 78.000],
  ["M9", 123.660, 81.000],
  ["M9", 175.500, 69.000],
  ["M9", 175.500, 72.000],
  ["M9", 175.500, 75.000],
  ["M9", 175.500, 78.000],
  ["M9", 175.500, 81.000],
  ["M9", 218.700, 69.000],
  ["M9", 218.700, 72.000],
  ["M9", 218.700, 75.000],
  ["M9", 218.700, 78.000],
  ["M9", 218.700, 81.000],
  ["M9", 227.340, 69.000],
  ["M9", 227.340, 72.000],
  ["M9", 227.340, 75.000],
  ["M9", 227.340, 78.000],
  ["M9", 227.340, 81.000],
  ["M9", 270.540, 69.000],
  ["M9", 270.540, 72.000],
  ["M9", 270.540, 75.000],
  ["M9", 270.540, 78.000],
  ["M9", 270.540, 81.000],
  ["M9", 279.180, 69.000],
  ["M9", 279.180, 72.000],
  ["M9", 279.180, 75.000],
  ["M9", 279.180, 78.000],
  ["M9", 279.180, 81.000],
  ["M9", 322.380, 69.000],
  ["M9", 322.380, 72.000],
  ["M9", 322.380, 75.000],
  ["M9", 322.380, 78.000],
  ["M9", 322.380, 81.000],
  ["M9", 331.020, 69.000],
  ["M9", 331.020, 72.000],
  ["M9", 331.020, 75.000],
  ["M9", 331.020, 78.000],
  ["M9", 331.020, 81.000],
  ["M9", 374.220, 69.000],
  ["M9", 374.220, 72.000],
  ["M9", 374.220, 75.000],
  ["M9", 374.220, 78.000],
  ["M9", 374.220, 81.000],
  ["M9", 426.060, 69.000],
  ["M9", 426.060, 72.000],
  ["M9", 426.060, 75.000],
  ["M9", 426.060, 78.000],
  ["M9", 426.060, 81.000],
  ["M9", 19.980, 119.000],
  ["M9", 19.980, 122.000],
  ["M9", 19.980, 125.000],
  ["M9", 19.980, 128.000],
  ["M9", 19.980, 131.000],
  ["M9", 28.620, 119.000],
  ["M9", 28.620, 122.000],
  ["M9", 28.620, 125.000],
  ["M9", 28.620, 128.000],
  ["M9", 28.620, 131.000],
  ["M9", 71.820, 119.000],
  ["M9", 71.820, 122.000],
  ["M9", 71.820, 125.000],
  ["M9", 71.820, 128.000],
  ["M9", 71.820, 131.000],
  ["M9", 80.460, 119.000],
  ["M9", 80.460, 122.000],
  ["M9", 80.460, 125.000],
  ["M9", 80.460, 128.000],
  ["M9", 80.460, 131.000],
  ["M9", 123.660, 119.000],
  ["M9", 123.660, 122.000],
  ["M9", 123.660, 125.000],
  ["M9", 123.660, 128.000],
  ["M9", 123.660, 131.000],
  ["M9", 175.500, 119.000],
  ["M9", 175.500, 122.000],
  ["M9", 175.500, 125.000],
  ["M9", 175.500, 128.000],
  ["M9", 175.500, 131.000],
  ["M9", 218.700, 119.000],
  ["M9", 218.700, 122.000],
  ["M9", 218.700, 125.000],
  ["M9", 218.700, 128.000],
  ["M9", 218.700, 131.000],
  ["M9", 227.340, 119.000],
  ["M9", 227.340, 122.000],
  ["M9", 227.340, 125.000],
  ["M9", 227.340, 128.000],
  ["M9", 227.340, 131.000],
  ["M9", 270.540, 119.000],
  ["M9", 270.540, 122.000],
  ["M9", 270.540, 125.000],
  ["M9", 270.540, 128.000],
  ["M9", 270.540, 131.000],
  ["M9", 279.180, 119.000],
  ["M9", 279.180, 122.000],
  ["M9", 279.180, 125.000],
  ["M9", 279.180, 128.000],
  ["M9", 279.180, 131.000],
  ["M9", 322.380, 119.000],
  ["M9", 322.380, 122.000],
  ["M9", 322.380, 125.000],
  ["M9", 322.380, 128.000],
  ["M9", 322.380, 131.000],
  ["M9", 331.020, 119.000],
  ["M9", 331.020, 122.000],
  ["M9", 331.020, 125.000],
  ["M9", 331.020, 128.000],
  ["M9", 331.020, 131.000],
  ["M9", 374.220, 119.000],
  ["M9", 374.220, 122.000],
  ["M9", 374.220, 125.000],
  ["M9", 374.220, 128.000],
  ["M9", 374.220, 131.000],
  ["M9", 426.060, 119.000],
  ["M9", 426.060, 122.000],
  ["M9", 426.060, 125.000],
  ["M9", 426.060, 128.000],
  ["M9", 426.060, 131.000],
  ["M9", 19.980, 169.000],
  ["M9", 19.980, 172.000],
  ["M9", 19.980, 175.000],
  ["M9", 19.980, 178.000],
  ["M9", 19.980, 181.000],
  ["M9", 28.620, 169.000],
  ["M9", 28.620, 172.000],
  ["M9", 28.620, 175.000],
  ["M9", 28.620, 178.000],
  ["M9", 28.620, 181.000],
  ["M9", 71.820, 169.000],
  ["M9", 71.820, 172.000],
  ["M9", 71.820, 175.000],
  ["M9", 71.820, 178.000],
  ["M9", 71.820, 181.000],
  ["M9", 80.460, 169.000],
  ["M9", 80.460, 172.000],
  ["M9", 80.460, 175.000],
  ["M9", 80.460, 178.000],
  ["M9", 80.460, 181.000],
  ["M9", 123.660, 169.000],
  ["M9", 123.660, 172.000],
  ["M9", 123.660, 175.000],
  ["M9", 123.660, 178.000],
  ["M9", 123.660, 181.000],
  ["M9", 175.500, 169.000],
  ["M9", 175.500, 172.000],
  ["M9", 175.500, 175.000],
  ["M9", 175.500, 178.000],
  ["M9", 175.500, 181.000],
  ["M9", 218.700, 169.000],
  ["M9", 218.700, 172.000],
  ["M9", 218.700, 175.000],
  ["M9", 218.700, 178.000],
  ["M9", 218.700, 181.000],
  ["M9", 227.340, 169.000],
  ["M9", 227.340, 172.000],
  ["M9", 227.340, 175.000],
  ["M9", 227.340, 178.000],
  ["M9", 227.340, 181.000],
  ["M9", 270.540, 169.000],
  ["M9", 270.540, 172.000],
  ["M9", 270.540, 175.000],
  ["M9", 270.540, 178.000],
  ["M9", 270.540, 181.000],
  ["M9", 279.180, 169.000],
  ["M9", 279.180, 172.000],
  ["M9", 279.180, 175.000],
  ["M9", 279.180, 178.000],
  ["M9", 279.180, 181.000],
  ["M9", 322.380, 169.000],
  ["M9", 322.380, 172.000],
  ["M9", 322.380, 175.000],
  ["M9", 331.020, 169.000],
  ["M9", 331.020, 172.000],
  ["M9", 331.020, 175.000],
  ["M9", 374.220, 169.000],
  ["M9", 374.220, 172.000],
  ["M9", 374.220, 175.000],
  ["M9", 426.060, 169.000],
  ["M9", 426.060, 172.000],
  ["M9", 426.060, 175.000],
  ["M9", 19.980, 219.000],
  ["M9", 19.980, 222.000],
  ["M9", 19.980, 225.000],
  ["M9", 19.980, 228.000],
  ["M9", 19.980, 231.000],
  ["M9", 28.620, 219.000],
  ["M9", 28.620, 222.000],
  ["M9", 28.620, 225.000],
  ["M9", 28.620, 228.000],
  ["M9", 28.620, 231.000],
  ["M9", 71.820, 219.000],
  ["M9", 71.820, 222.000],
  ["M9", 71.820, 225.000],
  ["M9", 71.820, 228.000],
  ["M9", 71.820, 231.000],
  ["M9", 80.460, 219.000],
  ["M9", 80.460, 222.000],
  ["M9", 80.460, 225.000],
  ["M9", 80.460, 228.000],
  ["M9", 80.460, 231.000],
  ["M9", 123.660, 219.000],
  ["M9", 123.660, 222.000],
  ["M9", 123.660, 225.000],
  ["M9", 123.660, 228.000],
  ["M9", 123.660, 231.000],
  ["M9", 175.500, 219.000],
  ["M9", 175.500, 222.000],
  ["M9", 175.500, 225.000],
  ["M9", 175.500, 228.000],
  ["M9", 175.500, 231.000],
  ["M9", 218.700, 219.000],
  ["M9", 218.700, 222.000],
  ["M9", 218.700, 225.000],
  ["M9", 218.700, 228.000],
  ["M9", 218.700, 231.000],
  ["M9", 227.340, 219.000],
  ["M9", 227.340, 222.000],
  ["M9", 227.340, 225.000],
  ["M9", 227.340, 228.000],
  ["M9", 227.340, 231.000],
  ["M9", 270.540, 219.000],
  ["M9", 270.540, 222.000],
  ["M9", 270.540, 225.000],
  ["M9", 270.540, 228.000],
  ["M9", 270.540, 231.000],
  ["M9", 279.180, 219.000],
  ["M9", 279.180, 222.000],
  ["M9", 279.180, 225.000],
  ["M9", 279.180, 228.000],
  ["M9", 279.180, 231.000],
  ["M9", 19.980, 269.000],
  ["M9", 19.980, 272.000],
  ["M9", 19.980, 275.000],
  ["M9", 19.980, 278.000],
  ["M9", 19.980, 281.000],
  ["M9", 28.620, 269.000],
  ["M9", 28.620, 272.000],
  ["M9", 28.620, 275.000],
  ["M9", 28.620, 278.000],
  ["M9", 28.620, 281.000],
  ["M9", 71.820, 269.000],
  ["M9", 71.820, 272.000],
  ["M9", 71.820, 275.000],
  ["M9", 71.820, 278.000],
  ["M9", 71.820, 281.000],
  ["M9", 80.460, 269.000],
  ["M9", 80.460, 272.000],
  ["M9", 80.460, 275.000],
  ["M9", 80.460, 278.000],
  ["M9", 80.460, 281.000],
  ["M9", 123.660, 269.000],
  ["M9", 123.660, 272.000],
  ["M9", 123.660, 275.000],
  ["M9", 123.660, 278.000],
  ["M9", 123.660, 281.000],
  ["M9", 175.500, 269.000],
  ["M9", 175.500, 272.000],
  ["M9", 175.500, 275.000],
  ["M9", 175.500, 278.000],
  ["M9", 175.500, 281.000],
  ["M9", 218.700, 269.000],
  ["M9", 218.700, 272.000],
  ["M9", 218.700, 275.000],
  ["M9", 218.700, 278.000],
  ["M9", 218.700, 281.000],
  ["M9", 227.340, 269.000],
  ["M9", 227.340, 272.000],
  ["M9", 227.340, 275.000],
  ["M9", 227.340, 278.000],
  ["M9", 227.340, 281.000],
  ["M9", 270.540, 269.000],
  ["M9", 270.540, 272.000],
  ["M9", 270.540, 275.000],
  ["M9", 270.540, 278.000],
  ["M9", 270.540, 281.000],
  ["M9", 279.180, 269.000],
  ["M9", 279.180, 272.000],
  ["M9", 279.180, 275.000],
  ["M9", 279.180, 278.000],
  ["M9", 279.180, 281.000],
]
VSS = [
  ["M9", 50.220, 19.000],
  ["M9", 50.220, 22.000],
  ["M9", 50.220, 25.000],
  ["M9", 50.220, 28.000],
  ["M9", 50.220, 31.000],
  ["M9", 93.420, 19.000],
  ["M9", 93.420, 22.000],
  ["M9", 93.420, 25.000],
  ["M9", 93.420, 28.000],
  ["M9", 93.420, 31.000],
  ["M9", 102.060, 19.000],
  ["M9", 102.060, 22.000],
  ["M9", 102.060, 25.000],
  ["M9", 102.060, 28.000],
  ["M9", 102.060, 31.000],
  ["M9", 145.260, 19.000],
  ["M9", 145.260, 22.000],
  ["M9", 145.260, 25.000],
  ["M9", 145.260, 28.000],
  ["M9", 145.260, 31.000],
  ["M9", 153.900, 19.000],
  ["M9", 153.900, 22.000],
  ["M9", 153.900, 25.000],
  ["M9", 153.900, 28.000],
  ["M9", 153.900, 31.000],
  ["M9", 197.100, 19.000],
  ["M9", 197.100, 22.000],
  ["M9", 197.100, 25.000],
  ["M9", 197.100, 28.000],
  ["M9", 197.100, 31.000],
  ["M9", 205.740, 19.000],
  ["M9", 205.740, 22.000],
  ["M9", 205.740, 25.000],
  ["M9", 205.740, 28.000],
  ["M9", 205.740, 31.000],
  ["M9", 248.940, 19.000],
  ["M9", 248.940, 22.000],
  ["M9", 248.940, 25.000],
  ["M9", 248.940, 28.000],
  ["M9", 248.940, 31.000],
  ["M9", 300.780, 19.000],
  ["M9", 300.780, 22.000],
  ["M9", 300.780, 25.000],
  ["M9", 300.780, 28.000],
  ["M9", 300.780, 31.000],
  ["M9", 343.980, 19.000],
  ["M9", 343.980, 22.000],
  ["M9", 343.980, 25.000],
  ["M9", 343.980, 28.000],
  ["M9", 343.980, 31.000],
  ["M9", 352.620, 19.000],
  ["M9", 352.620, 22.000],
  ["M9", 352.620, 25.000],
  ["M9", 352.620, 28.000],
  ["M9", 352.620, 31.000],
  ["M9", 395.820, 19.000],
  ["M9", 395.820, 22.000],
  ["M9", 395.820, 25.000],
  ["M9", 395.820, 28.000],
  ["M9", 395.820, 31.000],
  ["M9", 404.460, 19.000],
  ["M9", 404.460, 22.000],
  ["M9", 404.460, 25.000],
  ["M9", 404.460, 28.000],
  ["M9", 404.460, 31.000],
  ["M9", 50.220, 69.000],
  ["M9", 50.220, 72.000],
  ["M9", 50.220, 75.000],
  ["M9", 50.220, 78.000],
  ["M9", 50.220, 81.000],
  ["M9", 93.420, 69.000],
  ["M9", 93.420, 72.000],
  ["M9", 93.420, 75.000],
  ["M9", 93.420, 78.000],
  ["M9", 93.420, 81.000],
  ["M9", 102.060, 69.000],
  ["M9", 102.060, 72.000],
  ["M9", 102.060, 75.000],
  ["M9", 102.060, 78.000],
  ["M9", 102.060, 81.000],
  ["M9", 145.260, 69.000],
  ["M9", 145.260, 72.000],
  ["M9", 145.260, 75.000],
  ["M9", 145.260, 78.000],
  ["M9", 145.260, 81.000],
  ["M9", 153.900, 69.000],
  ["M9", 153.900, 72.000],
  ["M9", 153.900, 75.000],
  ["M9", 153.900, 78.000],
  ["M9", 153.900, 81.000],
  ["M9", 197.100, 69.000],
  ["M9", 197.100, 72.000],
  ["M9", 197.100, 75.000],
  ["M9", 197.100, 78.000],
  ["M9", 197.100, 81.000],
  ["M9", 205.740, 69.000],
  ["M9", 205.740, 72.000],
  ["M9", 205.740, 75.000],
  ["M9", 205.740, 78.000],
  ["M9", 205.740, 81.000],
  ["M9", 248.940, 69.000],
  ["M9", 248.940, 72.000],
  ["M9", 248.940, 75.000],
  ["M9", 248.940, 78.000],
  ["M9", 248.940, 81.000],
  ["M9", 300.780, 69.000],
  ["M9", 300.780, 72.000],
  ["M9", 300.780, 75.000],
  ["M9", 300.780, 78.000],
  ["M9", 300.780, 81.000],
  ["M9", 343.980, 69.000],
  ["M9", 343.980, 72.000],
  ["M9", 343.980, 75.000],
  ["M9", 343.980, 78.000],
  ["M9", 343.980, 81.000],
  ["M9", 352.620, 69.000],
  ["M9", 352.620, 72.000],
  ["M9", 352.620, 75.000],
  ["M9", 352.620, 78.000],
  ["M9", 352.620, 81.000],
  ["M9", 395.820, 69.000],
  ["M9", 395.820, 72.000],
  ["M9", 395.820, 75.000],
  ["M9", 395.820, 78.000],
  ["M9", 395.820, 81.000],
  ["M9", 404.460, 69.000],
  ["M9", 404.460, 72.000],
  ["M9", 404.460, 75.000],
  ["M9", 404.460, 78.000],
  ["M9", 404.460, 81.000],
  ["M9", 50.220, 119.000],
  ["M9", 50.220, 122.000],
  ["M9", 50.220, 125.000],
  ["M9", 50.220, 128.000],
  ["M9", 50.220, 131.000],
  ["M9", 93.420, 119.000],
  ["M9", 93.420, 122.000],
  ["M9", 93.420, 125.000],
  ["M9", 93.420, 128.000],
  ["M9", 93.420, 131.000],
  ["M9", 102.060, 119.000],
  ["M9", 102.060, 122.000],
  ["M9", 102.060, 125.000],
  ["M9", 102.060, 128.000],
  ["M9", 102.060, 131.000],
  ["M9", 145.260, 119.000],
  ["M9", 145.260, 122.000],
  ["M9", 145.260, 125.000],
  ["M9", 145.260, 128.000],
  ["M9", 145.260, 131.000],
  ["M9", 153.900, 119.000],
  ["M9", 153.900, 122.000],
  ["M9", 153.900, 125.000],
  ["M9", 153.900, 128.000],
  ["M9", 153.900, 131.000],
  ["M9", 197.100, 119.000],
  ["M9", 197.100, 122.000],
  ["M9", 197.100, 125.000],
  ["M9", 197.100, 128.000],
  ["M9", 197.100, 131.000],
  ["M9", 205.740, 119.000],
  ["M9", 205.740, 122.000],
  ["M9", 205.740, 125.000],
  ["M9", 205.740, 128.000],
  ["M9", 205.740, 131.000],
  ["M9", 248.940, 119.000],
  ["M9", 248.940, 122.000],
  ["M9", 248.940, 125.000],
  ["M9", 248.940, 128.000],
  ["M9", 248.940, 131.000],
  ["M9", 300.780, 119.000],
  ["M9", 300.780, 122.000],
  ["M9", 300.780, 125.000],
  ["M9", 300.780, 128.000],
  ["M9", 300.780, 131.000],
  ["M9", 343.980, 119.000],
  ["M9", 343.980, 122.000],
  ["M9", 343.980, 125.000],
  ["M9", 343.980, 128.000],
  ["M9", 343.980, 131.000],
  ["M9", 352.620, 119.000],
  ["M9", 352.620, 122.000],
  ["M9", 352.620, 125.000],
  ["M9", 352.620, 128.000],
  ["M9", 352.620, 131.000],
  ["M9", 395.820, 119.000],
  ["M9", 395.820, 122.000],
  ["M9", 395.820, 125.000],
  ["M9", 395.820, 128.000],
  ["M9", 395.820, 131.000],
  ["M9", 404.460, 119.000],
  ["M9", 404.460, 122.000],
  ["M9", 404.460, 125.000],
  ["M9", 404.460, 128.000],
  ["M9", 404.460, 131.000],
  ["M9", 50.220, 169.000],
  ["M9", 50.220, 172.000],
  ["M9", 50.220, 175.000],
  ["M9", 50.220, 178.000],
  ["M9", 50.220, 181.000],
  ["M9", 93.420, 169.000],
  ["M9", 93.420, 172.000],
  ["M9", 93.420, 175.000],
  ["M9", 93.420, 178.000],
  ["M9", 93.420, 181.000],
  ["M9", 102.060, 169.000],
  ["M9", 102.060, 172.000],
  ["M9", 102.060, 175.000],
  ["M9", 102.060, 178.000],
  ["M9", 102.060, 181.000],
  ["M9", 145.260, 169.000],
  ["M9", 145.260, 172.000],
  ["M9", 145.260, 175.000],
  ["M9", 145.260, 178.000],
  ["M9", 145.260, 181.000],
  ["M9", 153.900, 169.000],
  ["M9", 153.900, 172.000],
  ["M9", 153.900, 175.000],
  ["M9", 153.900, 178.000],
  ["M9", 153.900, 181.000],
  ["M9", 197.100, 169.000],
  ["M9", 197.100, 172.000],
  ["M9", 197.100, 175.000],
  ["M9", 197.100, 178.000],
  ["M9", 197.100, 181.000],
  ["M9", 205.740, 169.000],
  ["M9", 205.740, 172.000],
  ["M9", 205.740, 175.000],
  ["M9", 205.740, 178.000],
  ["M9", 205.740, 181.000],
  ["M9", 248.940, 169.000],
  ["M9", 248.940, 172.000],
  ["M9", 248.940, 175.000],
  ["M9", 248.940, 178.000],
  ["M9", 248.940, 181.000],
  ["M9", 300.780, 169.000],
  ["M9", 300.780, 172.000],
  ["M9", 300.780, 175.000],
  ["M9", 343.980, 169.000],
  ["M9", 343.980, 172.000],
  ["M9", 343.980, 175.000],
  ["M9", 352.620, 169.000],
  ["M9", 352.620, 172.000],
  ["M9", 352.620, 175.000],
  ["M9", 395.820, 169.000],
  ["M9", 395.820, 172.000],
  ["M9", 395.820, 175.000],
  ["M9", 404.460, 169.000],
  ["M9", 404.460, 172.000],
  ["M9", 404.460, 175.000],
  ["M9", 50.220, 219.000],
  ["M9", 50.220, 222.000],
  ["M9", 50.220, 225.000],
  ["M9", 50.220, 228.000],
  ["M9", 50.220, 231.000],
  ["M9", 93.420, 219.000],
  ["M9", 93.420, 222.000],
  ["M9", 93.420, 225.000],
  ["M9", 93.420, 228.000],
  ["M9", 93.420, 231.000],
  ["M9", 102.060, 219.000],
  ["M9", 102.060, 222.000],
  ["M9", 102.060, 225.000],
  ["M9", 102.060, 228.000],
  ["M9", 102.060, 231.000],
  ["M9", 145.260, 219.000],
  ["M9", 145.260, 222.000],
  ["M9", 145.260, 225.000],
  ["M9", 145.260, 228.000],
  ["M9", 145.260, 231.000],
  ["M9", 153.900, 219.000],
  ["M9", 153.900, 222.000],
  ["M9", 153.900, 225.000],
  ["M9", 153.900, 228.000],
  ["M9", 153.900, 231.000],
  ["M9", 197.100, 219.000],
  ["M9", 197.100, 222.000],
  ["M9", 197.100, 225.000],
  ["M9", 197.100, 228.000],
  ["M9", 197.100, 231.000],
  ["M9", 205.740, 219.000],
  ["M9", 205.740, 222.000],
  ["M9", 205.740, 225.000],
  ["M9", 205.740, 228.000],
  ["M9", 205.740, 231.000],
  ["M9", 248.940, 219.000],
  ["M9", 248.940, 222.000],
  ["M9", 248.940, 225.000],
  ["M9", 248.940, 228.000],
  ["M9", 248.940, 231.000],
  ["M9", 50.220, 269.000],
  ["M9", 50.220, 272.000],
  ["M9", 50.220, 275.000],
  ["M9", 50.220, 278.000],
  ["M9", 50.220, 281.000],
  ["M9", 93.420, 269.000],
  ["M9", 93.420, 272.000],
  ["M9", 93.420, 275.000],
  ["M9", 93.420, 278.000],
  ["M9", 93.420, 281.000],
  ["M9", 102.060, 269.000],
  ["M9", 102.060, 272.000],
  ["M9", 102.060, 275.000],
  ["M9", 102.060, 278.000],
  ["M9", 102.060, 281.000],
  ["M9", 145.260, 269.000],
  ["M9", 145.260, 272.000],
  ["M9", 145.260, 275.000],
  ["M9", 145.260, 278.000],
  ["M9", 145.260, 281.000],
  ["M9", 153.900, 269.000],
  ["M9", 153.900, 272.000],
  ["M9", 153.900, 275.000],
  ["M9", 153.900, 278.000],
  ["M9", 153.900, 281.000],
  ["M9", 197.100, 269.000],
  ["M9", 197.100, 272.000],
  ["M9", 197.100, 275.000],
  ["M9", 197.100, 278.000],
  ["M9", 197.100, 281.000],
  ["M9", 205.740, 269.000],
  ["M9", 205.740, 272.000],
  ["M9", 205.740, 275.000],
  ["M9", 205.740, 278.000],
  ["M9", 205.740, 281.000],
  ["M9", 248.940, 269.000],
  ["M9", 248.940, 272.000],
  ["M9", 248.940, 275.000],
  ["M9", 248.940, 278.000],
  ["M9", 248.940, 281.000],
]
