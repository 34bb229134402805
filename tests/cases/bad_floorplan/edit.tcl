# Broken partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a left-column bank so that its pins face the partition edge
set bank [$block findInst {g_channel\[0\].g_quarter\[2\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient R0

# Raise the top bank of the right column into the pin corner keep-out
set bank [$block findInst {g_channel\[3\].g_quarter\[3\].u_bank.u_macro}]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation $x [expr {$y + round(15 * $dbu)}]

# Move a pin to the bottom edge
set bterm [$block findBTerm {in_sample[0]}]
set bpin [lindex [$bterm getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {10 * $dbu}] 0 [expr {10 * $dbu + 24}] 48
$bpin setPlacementStatus PLACED

# Cut a scan chain in the middle
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
