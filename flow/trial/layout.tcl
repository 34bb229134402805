# Integration trial layout

set platform $::env(PLATFORM_DIR)
set out $::env(TRIAL_OUT)
file mkdir $out

# Read the kit at both corners, the block's abstract and the wrapper
define_corners slow fast
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
read_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef $::env(BLOCK_LEF)
foreach lib $::env(TRIAL_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(TRIAL_FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $::env(TRIAL_NETLIST)
link_design pse_trial
read_sdc $::env(TRIAL_SDC)
source [file join $platform setRC.tcl]

# Size the die with room around the block
# The block's origin is a common multiple of the site, the row and the M5 and M6 pitches,
# so that its pins lie on the wrapper's own tracks.
set block [[ord::get_db_block] findInst u_block]
set master [$block getMaster]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
set block_x 21.6
set block_y 17.28
set die_width [expr {round(ceil((2 * $block_x + $block_width) / 0.054 - 1e-6)) * 0.054}]
set die_height [expr {round(ceil((2 * $block_y + $block_height) / 0.27 - 1e-6)) * 0.27}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source [file join $platform openRoad make_tracks.tcl]
puts [format "trial: die %.3f x %.3f um, block %.3f x %.3f um at (%.3f, %.3f)" \
          $die_width $die_height $block_width $block_height $block_x $block_y]

# Place the block
place_inst -name u_block -location [list $block_x $block_y] -status FIRM

# Find the notch's inner corner, in the block's and in the wrapper's coordinates
lassign {287.469 176.904} corner_x corner_y
set notch_x [expr {$block_x + $corner_x}]
set notch_y [expr {$block_y + $corner_y}]
set block_top [expr {$block_y + $block_height}]

proc microns {value} { ord::dbu_to_microns $value }

# Tell whether the abstract leaves the notch free of obstructions
set notch_blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMax] > [ord::microns_to_dbu $corner_x] && [$box yMax] > [ord::microns_to_dbu $corner_y]} {
        lappend notch_blocked $layer
    }
}
set notch_blocked [lsort -unique $notch_blocked]
if {[llength $notch_blocked]} {
    puts "trial: the abstract's obstructions cover the notch on [join $notch_blocked {, }]"
    set stand_in_y [expr {$block_top + 0.54}]
    puts "trial: the beamformer's stand-in goes above the block, from y $stand_in_y"
} else {
    puts "trial: the abstract leaves the notch free"
    set stand_in_y [expr {$notch_y + 0.54}]
    puts "trial: the beamformer's stand-in goes into the notch, from y $stand_in_y"
}

# Place the wrapper's ports beside the block's pins
set left_ports {}
set top_ports {}
set bottom_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match source_* $name]} {
        lappend bottom_ports $name
    } elseif {[string match beam_* $name] || $name in {out_clk pad_out_rst_n}} {
        lappend top_ports $name
    } else {
        lappend left_ports $name
    }
}
set_io_pin_constraint -pin_names $bottom_ports -region bottom:[expr {$block_x + 290}]-[expr {$block_x + 330}]
set_io_pin_constraint -pin_names $top_ports -region top:[expr {$notch_x}]-[expr {$notch_x + 40}]
set_io_pin_constraint -pin_names $left_ports -region left:[expr {$block_y + 120}]-[expr {$block_y + 175}]
place_pins -hor_layers M4 -ver_layers M5
puts "trial: [llength $bottom_ports] ports below, [llength $top_ports] above the notch, [llength $left_ports] on the left"

# Find the block pin that each wrapper cell serves
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
        [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}

set served {}
foreach iterm [$block getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $block} { dict set served [$inst getName] [pin_centre $iterm] }
    }
}

# Put each register and buffer beside its pin
# The placer takes the block as its whole bounding box, so registers that belong in the
# notch are placed in rows by hand and fixed there.
set row_height 0.27
set site 0.054
set notch_cells {}
dict for {name centre} $served {
    lassign $centre x y
    set inst [[ord::get_db_block] findInst $name]
    set width [microns [[$inst getMaster] getWidth]]
    if {$x < $block_x + 1.0} {
        place_inst -name $name -location [list [expr {$block_x - 3.0 - $width}] $y]
    } elseif {$y < $block_y + 1.0} {
        place_inst -name $name -location [list [expr {$x - $width / 2}] [expr {$block_y - 1.0}]]
    } else {
        lappend notch_cells [list $x $name $width]
    }
}

set rows 6
set index 0
foreach cell [lsort -real -index 0 $notch_cells] {
    lassign $cell x name width
    set row [expr {round(ceil($stand_in_y / $row_height)) + $index % $rows}]
    set column [expr {round(floor(($x - $width / 2) / $site))}]
    set orientation [expr {$row % 2 ? "MX" : "R0"}]
    place_inst -name $name -location [list [expr {$column * $site}] [expr {$row * $row_height}]] \
        -orientation $orientation -status FIRM
    incr index
}
puts "trial: [llength $notch_cells] stand-in cells fixed in $rows rows, [expr {[dict size $served] - [llength $notch_cells]}] cells beside the other edges"

# Legalize the rest
detailed_placement
catch {check_placement -verbose} placement
puts "trial: check_placement: $placement"

# Build the clock trees
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
clock_tree_synthesis -root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Report the worst slacks at each corner
proc report_slack {stage} {
    foreach corner {slow fast} {
        puts [format "trial: %s, %s setup %.1f ps, hold %.1f ps" $stage $corner \
                  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
report_slack "on placement estimates after the clock tree"

# Ask for the pins' access points before routing
# The command fails where a pin has no access point at all, which is itself a result here.
if {[catch {pin_access} message]} {
    puts "trial: pin_access failed: $message"
} else {
    puts "trial: pin_access found an access point on every pin"
}

# Route
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set routed 1
if {[catch {global_route -allow_congestion -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide} message]} {
    puts "trial: global_route failed: $message"
    set routed 0
}
if {[catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter 30 -droute_time_limit 1800 -verbose 1} message]} {
    puts "trial: detailed_route failed: $message"
    set routed 0
}

# Extract the routed wires for both corners
proc extract_wires {spef} {
    extract_parasitics -ext_model_file [file join $::platform rcx_patterns.rules]
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Note each signal net's pins, with their cells' masters and places
proc net_states {} {
    set states [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set states [$net getName] [lsort $pins]
    }
    return $states
}

# Repair hold at the fast corner on the routed wires, and route the changed nets again
# Hold is repaired on extracted wires because the placement and global-route estimates make
# the long clock branch to the input registers too slow, and read the fast corner's input hold
# 30 to 43 ps better than extraction does. The buffer limit is raised from 20 to 50 % because
# the wrapper has few cells besides one register for each of the block's inputs, and at 20 %
# the inputs were left with under 1 ps of hold slack.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_wires $out/pse_trial_unrepaired.spef
    report_slack "on the routed wires"

    set cells_before [llength [[ord::get_db_block] getInsts]]
    set nets_before [net_states]
    global_route -start_incremental
    repair_timing -hold -hold_margin 5 -max_buffer_percent 50
    detailed_placement

    # Remove the wires of the nets that the repair changed
    set changed 0
    dict for {name pins} [net_states] {
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    global_route -end_incremental
    puts "trial: hold repair added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells, $changed nets to route again"

    # Route them again and extract
    if {[catch {detailed_route -output_drc $out/drc.rpt -droute_end_iter 30 -droute_time_limit 1800 -verbose 1} message]} {
        puts "trial: detailed_route after hold repair failed: $message"
    }
    extract_wires $out/pse_trial.spef
    report_slack "after hold repair"
} else {
    puts "trial: no hold repair, the routing failed"
}

# Save the routed wrapper
write_def $out/pse_trial.def
write_verilog $out/pse_trial_routed.v
puts "trial: wrote $out/pse_trial.def"
