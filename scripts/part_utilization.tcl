# Partition utilization

set limit_pct 53.0
if {[info exists ::env(UTIL_LIMIT_PCT)]} { set limit_pct $::env(UTIL_LIMIT_PCT) }

# Read the layout
foreach file [concat $::env(UTIL_LEFS) [list $::env(UTIL_DEF)]] {
    if {![file readable $file]} {
        puts "utilization: FAIL missing file $file"
        exit 1
    }
}
foreach lef $::env(UTIL_LEFS) { read_lef $lef }
puts "utilization: reading $::env(UTIL_DEF)"
read_def $::env(UTIL_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {[info exists ::env(UTIL_EDIT)] && $::env(UTIL_EDIT) ne ""} {
    puts "utilization: applying $::env(UTIL_EDIT)"
    source $::env(UTIL_EDIT)
}

# Sum cells, taps and macros by kind
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_SPACER"} {
        set kind fill
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
foreach kind {cells taps macros fill} {
    puts [format "utilization: %-6s %6d instances, %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
    puts "utilization: FAIL no cells or no macros in the layout"
    exit 1
}

# Divide by the core, taken as the box around the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
    puts "utilization: FAIL no rows in the layout"
    exit 1
}
set box [[lindex $rows 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set width [expr {($x1 - $x0) / $dbu}]
set height [expr {($y1 - $y0) / $dbu}]
set core_area [expr {$width * $height}]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization: core %.2f x %.2f um, %.1f um2" $width $height $core_area]
set figure [format "%.1f%% (%.1f of %.1f um2, limit %.1f%%)" $utilization $used $core_area $limit_pct]
if {$utilization > $limit_pct} {
    puts "utilization: FAIL $figure"
    exit 1
}
puts "utilization: PASS $figure"
