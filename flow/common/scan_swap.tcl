# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

proc excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Find the scan enable
set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
    utl::error FLW 201 "no scan enable net $::env(SCAN_ENABLE)"
}

# Replace each rising-edge flop by the scan flop of its size and flavour.
# The masters differ in their pins, so the flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> size suffix]} continue
    if {[excluded [$inst getName]]} continue
    set twin [$db findMaster SDFHx${size}_$suffix]
    if {$twin eq "NULL"} {
        utl::error FLW 202 "no scan twin for $master"
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE"} {
        $scan setOrigin $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

# Refuse any flop or latch left out of the scan chains but those excluded by name
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && ![excluded [$inst getName]]} {
        utl::error FLW 203 "[$inst getName] ($master) has no scan twin"
    }
}
puts "scan: $swapped flops swapped to scan flops"
