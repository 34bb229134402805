# Core cut short by 12 um

# Remove the rows in the top 12 um, as a floorplan with a lower die would leave
set block [ord::get_db_block]
set cut [expr {[[$block getCoreArea] yMax] - round(12 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "edit: $removed rows removed"
