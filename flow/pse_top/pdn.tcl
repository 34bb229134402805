# Top power grid

source [file join [file dirname [info script]] outline.tcl]

# Drop the row that ends just under the notch's lower edge, right of the notch's upright
# edge, with its tap cells. With u_part1's halo past that edge the grid can't join the
# row's M2 rail to the straps, and stops with an unrepaired channel.
set block [ord::get_db_block]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [ord::microns_to_dbu $notch_x] || [$box yMax] > [ord::microns_to_dbu $notch_y]
        || [$box yMax] <= [ord::microns_to_dbu [expr {$notch_y - $row_height}]]} continue
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] && [$cell xMin] >= [$box xMin]
            && [$cell xMax] <= [$box xMax]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
    incr dropped
}
puts "pdn: $dropped rows dropped under the notch"

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M7 drops and the M8/M9 mesh
# The M7 drops stand 5.4 um apart, half the first pitch, since each partition draws about
# 98 mW (5 W/mm2) in its own run. The mesh covers 37% of M8 and M9, which carry nothing
# else. M2 doubles the M1 rails, which alone dropped 2.1% between the M7 drops by the macros.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
# Spread the V6 cuts of the rail stacks, whose default array breaks the V6 spacing.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Spread the V8 cuts, as the default array breaks the layout checks.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M5 supply pins with M6 straps under the M7 drops
define_pdn_grid -name partitions -macro -cells pse_part -grid_over_boundary -halo 0
add_pdn_stripe -grid partitions -layer M6 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_connect -grid partitions -layers {M5 M6}
# Spread the V6 cuts to keep their spacing.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Cross the SRAMs' M4 supply pins with M5 straps, and those with M6 under the M7 drops
define_pdn_grid -name srams -macro -cells {fakeram7_128x64 fakeram7_2048x39} -halo 1
# The M5 straps are as wide as the partition's. At 0.12 um the layout check found M5
# bends at the vias from the merge buffers' pins.
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
