# Reload ECO: route the changed nets with every other wire held

# Work in a scratch session read from the patched DEF
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the nets to route
set whole {}
set branches [dict create]
set handle [open $::env(ECO_ROUTES)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        whole { lappend whole [lindex $line 1] }
        branch { dict set branches [lindex $line 1] [lrange $line 2 end] }
        default { error "route: cannot read '$line'" }
    }
}
close $handle
puts "route: [llength $whole] nets to route whole, [dict size $branches] branches"

# Turn a net's wiring into fixed shapes of the same net
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Hold every wire that is not routed here
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact $whole $name] >= 0 || [dict exists $branches $name]} {
        continue
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set count [hold_wire $net]
    if {$count > 0} {
        $net setSpecial
        incr held
        incr shapes $count
    }
}
puts "route: $held nets held as fixed shapes ($shapes shapes)"

# Leave each branch net with its anchor and new pins only
# Its old wiring stays as fixed shapes of the net, so the branch may touch it.
# Names are compared without DEF's escapes.
dict for {name pins} $branches {
    set net [$block findNet $name]
    hold_wire $net
    set pins [string map {\\ {}} $pins]
    foreach iterm [$net getITerms] {
        set pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[lsearch -exact $pins $pin] < 0} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
    }
    if {[llength [$net getITerms]] != [llength $pins]} {
        error "route: branch $name keeps [llength [$net getITerms]] of its [llength $pins] pins"
    }
}

# Route on M2 to M5 only
set_routing_layers -signal M2-M5
global_route -verbose
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

write_def $::env(ECO_OUT)
