# Gate list of the reload fix on release 2.0's routed top
#
# Each row joins a pin to a net. A spare pin either taps an existing net, named by the pin
# that drives it, or joins a new net. A cut row moves an existing load pin onto a new net.
# Spare inputs that no row names stay on their tie cell.
#
# pin                      name  kind  net

# Compare the written entry's preset with the selected preset, bit by bit
spare_58_XOR2x1            A     tap   u_presets.memory_address[8]$_DFF_P_/QN
spare_58_XOR2x1            B     tap   u_parser.next_preset[0]$_SDFFE_PP0P_/QN
spare_58_XOR2x1            Y     new   reload_differs_0
spare_26_XOR2x1            A     tap   u_presets.memory_address[9]$_DFF_P_/QN
spare_26_XOR2x1            B     tap   u_parser.next_preset[1]$_SDFFE_PP0P_/QN
spare_26_XOR2x1            Y     new   reload_differs_1
spare_25_XOR2x1            A     tap   u_presets.memory_address[10]$_DFF_P_/QN
spare_25_XOR2x1            B     tap   u_parser.next_preset[2]$_SDFFE_PP0P_/QN
spare_25_XOR2x1            Y     new   reload_differs_2

# Entry written into the selected preset while the presets are idle
spare_58_NOR2x1_0          A     new   reload_differs_0
spare_58_NOR2x1_0          B     new   reload_differs_1
spare_58_NOR2x1_0          Y     new   reload_same_low
spare_26_NOR2x1_0          A     new   reload_differs_2
spare_26_NOR2x1_0          B     tap   u_presets.memory_write$_SDFF_PP0_/QN
spare_26_NOR2x1_0          Y     new   reload_written_same
spare_58_NAND2x1_0         A     new   reload_same_low
spare_58_NAND2x1_0         B     new   reload_written_same
spare_58_NAND2x1_0         Y     new   reload_miss
spare_25_NAND2x1_0         A     tap   u_presets.state[0]$_SDFFE_PP0P_/QN
spare_25_NAND2x1_0         B     tap   u_presets.state[1]$_SDFFE_PP0P_/QN
spare_25_NAND2x1_0         Y     new   reload_presets_busy
spare_58_NOR2x1_1          A     new   reload_miss
spare_58_NOR2x1_1          B     new   reload_presets_busy
spare_58_NOR2x1_1          Y     new   reload_hit

# Arm the reload through the pending flag's hold term
# The aperture clock gate's enable is the aperture write or a reset, and a reset clears
# pending through its other term anyway.
spare_25_NOR2x1_0          A     tap   _15510_/Y
spare_25_NOR2x1_0          B     new   reload_hit
spare_25_NOR2x1_0          Y     new   reload_not_armed
spare_58_AND2x2            A     tap   u_parser.pending$_SDFFE_PP0P_/QN
spare_58_AND2x2            B     new   reload_not_armed
spare_58_AND2x2            Y     new   reload_keep_low
_24319_                    A3    cut   reload_keep_low

# Hold a set start while an entry is on its way to the memory
spare_58_NAND2x1_1         A     tap   u_presets.write_request$_SDFF_PP0_/QN
spare_58_NAND2x1_1         B     tap   u_presets.memory_write$_SDFF_PP0_/QN
spare_58_NAND2x1_1         Y     new   reload_in_flight
spare_58_OR2x2             A     tap   _15498_/Y
spare_58_OR2x2             B     new   reload_in_flight
spare_58_OR2x2             Y     new   reload_start_blocked
_15499_                    B     cut   reload_start_blocked
_15726_                    B2    cut   reload_start_blocked
