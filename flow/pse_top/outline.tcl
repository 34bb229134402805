# Top outline

# Take the partition size from its abstract
set channel 12.0
set row_height 0.27
set site_width 0.054
set track_pitch 0.048
set part_master [[ord::get_db] findMaster pse_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# Derive the L from two partition heights and the centre channel
# Both offsets are rounded down, so a channel never grows past 12 um. The die is
# rounded up to whole rows and sites, so the upper partitions lie inside the core.
set right_x [expr {floor(($part_width + $channel) / $track_pitch + 1e-6) * $track_pitch}]
set upper_y [expr {floor(($part_height + $channel) / $row_height + 1e-6) * $row_height}]
set die_height [expr {ceil(($upper_y + $part_height) / $row_height - 1e-6) * $row_height}]
set die_width [expr {floor(1.5 * $die_height / $site_width + 1e-6) * $site_width}]
set die_height [expr {round($die_height * 1000) / 1000.0}]
set die_width [expr {round($die_width * 1000) / 1000.0}]
set notch_x [expr {round(0.65 * $die_width * 1000) / 1000.0}]
set notch_y [expr {round(0.6 * $die_height * 1000) / 1000.0}]
if {$right_x + $part_width > $notch_x} {
    error "outline: partitions need [expr {$right_x + $part_width}] um beside a notch at $notch_x um"
}

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
                 $notch_x $die_height 0 $die_height]
