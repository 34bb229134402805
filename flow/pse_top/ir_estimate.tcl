# Static drop estimate

foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(STAGE_ODB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Load the partitions at 2.4 W/mm2 and the SRAMs at the specification's figures
# Other cells draw what the timer's default activity gives them.
set block_power {fakeram7_128x64 0.002 fakeram7_2048x39 0.003}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "pse_part"} {
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {2.4e-6 * $area}]
    } elseif {[dict exists $block_power [$master getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power [$master getName]]
    }
}

# Feed each rail at its bumps and report the worst drop
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [file join $::env(REPORT_DIR) $net.vsrc] \
        -voltage_file [file join $::env(REPORT_DIR) $net.csv]
}
