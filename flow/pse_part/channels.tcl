# Pin channels

# Drop the soft blockages that the macro placer leaves between the fixed banks. The
# bank-side read and write registers belong in those channels, next to the bank pins.
set block [ord::get_db_block]
set dropped 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
puts "channels: $dropped soft blockages dropped"
