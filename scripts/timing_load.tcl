# Load a level for timing at one corner and mode

proc timing_fail {text} {
    puts "timing: FAIL $text"
    exit 1
}

foreach name {TIMING_TOP TIMING_CORNER TIMING_MODE TIMING_LIB_DIR TIMING_NETLISTS TIMING_SPEF TIMING_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { timing_fail "$name is not set" }
}
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set part_spef ""
if {[info exists ::env(TIMING_PART_SPEF)]} { set part_spef $::env(TIMING_PART_SPEF) }
set macro_libs ""
if {[info exists ::env(TIMING_MACRO_LIBS)]} { set macro_libs $::env(TIMING_MACRO_LIBS) }
foreach file [concat $::env(TIMING_NETLISTS) $::env(TIMING_SPEF) $part_spef $macro_libs $::env(TIMING_SDC)] {
    if {![file readable $file]} { timing_fail "missing file $file" }
}

# Read the corner's LVT and SLVT cells, then the macros
set libs {}
foreach lib [lsort [glob -nocomplain [file join $::env(TIMING_LIB_DIR) asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_*.lib*]]] {
    if {![string match *FAKE* $lib]} { lappend libs $lib }
}
if {[llength $libs] < 10} { timing_fail "only [llength $libs] cell libraries for corner $corner" }
foreach lib $libs { read_liberty $lib }
foreach lib $macro_libs { read_liberty $lib }

# Link the netlists
foreach netlist $::env(TIMING_NETLISTS) { read_verilog $netlist }
link_design $::env(TIMING_TOP)
puts "timing: $::env(TIMING_TOP), mode $mode, corner $corner"

# Read the parasitics, each partition copy from its own file
read_spef $::env(TIMING_SPEF)
if {$part_spef ne ""} {
    set copies [get_cells -filter "ref_name == pse_part" *]
    if {[llength $copies] == 0} { timing_fail "no pse_part instance to annotate" }
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $part_spef
    }
    puts "timing: $part_spef read for [llength $copies] partition copies"
}

# Constrain the mode
# The constraints count port budgets from the mean clock arrival only once the tree is marked built.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(TIMING_EDIT)] && $::env(TIMING_EDIT) ne ""} {
    puts "timing: applying $::env(TIMING_EDIT)"
    source $::env(TIMING_EDIT)
}
