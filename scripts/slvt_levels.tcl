# SLVT share per level and in all

lassign $argv part_netlist top_netlist limit_pct
if {$top_netlist eq ""} {
    puts "slvt: FAIL usage: tclsh scripts/slvt_levels.tcl PART_NETLIST TOP_NETLIST ?LIMIT_PCT?"
    exit 1
}
if {$limit_pct eq ""} { set limit_pct 25 }
set share_script [file join [file dirname [info script]] slvt_share.tcl]

# Count each level with the single-netlist script
set counts {}
foreach {level netlist} [list pse_part $part_netlist pse_top $top_netlist] {
    if {![file readable $netlist]} {
        puts "slvt: FAIL missing netlist $netlist"
        exit 1
    }
    catch {exec tclsh $share_script $netlist 100} output
    if {![regexp {slvt: (\d+) of (\d+) cells are SLVT} $output -> slvt cells]} {
        puts "slvt: FAIL no count for $netlist: $output"
        exit 1
    }
    puts "slvt: $level, [string range [string trim $output] 6 end]"
    dict set counts $level [list $slvt $cells]
}

# Count the partition copies in the top
set handle [open $top_netlist]
set copies [regexp -all -line {^\s*pse_part\s+\S+\s*\(} [read $handle]]
close $handle
if {$copies == 0} {
    puts "slvt: FAIL no pse_part instance in $top_netlist"
    exit 1
}
puts "slvt: $copies partition copies in the top"

# Judge each level and the whole block
lassign [dict get $counts pse_part] part_slvt part_cells
lassign [dict get $counts pse_top] top_slvt top_cells
set block_slvt [expr {$top_slvt + $copies * $part_slvt}]
set block_cells [expr {$top_cells + $copies * $part_cells}]
set failures {}
foreach {name slvt cells} [list pse_part $part_slvt $part_cells pse_top $top_slvt $top_cells block $block_slvt $block_cells] {
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "slvt: %-8s %6d of %6d cells, %5.1f%%" $name $slvt $cells $share]
    if {$share > $limit_pct} { lappend failures $name }
}
set figure [format "block %.1f%% SLVT of %d cells (pse_part %.1f%%, pse_top %.1f%%, limit %s%%)" \
    [expr {100.0 * $block_slvt / $block_cells}] $block_cells \
    [expr {100.0 * $part_slvt / $part_cells}] [expr {100.0 * $top_slvt / $top_cells}] $limit_pct]
if {[llength $failures]} {
    puts "slvt: FAIL $figure, over at [join $failures {, }]"
    exit 1
}
puts "slvt: PASS $figure"
