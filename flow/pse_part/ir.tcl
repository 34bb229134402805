# Partition static IR estimate

foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
source $::env(IR_RC)
estimate_parasitics -placement

# Charge each macro with the specification's power
set block [ord::get_db_block]
set macro_mw {fakeram7_128x64 2.0 fakeram_32x46 1.0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}

# Feed each net over its M5 pins, as the top does
set_power_activity -input -activity 0.1
report_power
foreach {net volts} {VDD 0.7 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -fed_at_ports -voltage_file $::env(IR_OUT)/$net.csv
}
