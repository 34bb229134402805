instance,function
spare_58_XOR2x1,written preset bit 0 differs from the selected preset
spare_26_XOR2x1,written preset bit 1 differs from the selected preset
spare_25_XOR2x1,written preset bit 2 differs from the selected preset
spare_58_NOR2x1_0,written preset bits 0 and 1 equal the selected preset
spare_26_NOR2x1_0,entry written with preset bit 2 equal to the selected preset
spare_58_NAND2x1_0,no entry of the selected preset written
spare_25_NAND2x1_0,presets busy with a load
spare_58_NOR2x1_1,entry of the selected preset written while the presets are idle
spare_25_NOR2x1_0,no aperture write and no entry of the selected preset
spare_58_AND2x2,pending flag hold term without an arm
spare_58_NAND2x1_1,preset entry on its way to the memory
spare_58_OR2x2,set start blocked
