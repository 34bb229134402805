# Synthesis script

lassign $argv design_json kit out
if {$out eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl DESIGN_JSON KIT_FOLDER OUT_FOLDER"
    exit 2
}

# Read one top-level key of the design JSON (a string or a list of strings)
proc json_value {text key} {
    if {![regexp -- "\"$key\"\\s*:\\s*(\\\[\[^\\\]\]*\\\]|\"\[^\"\]*\")" $text -> value]} {
        error "synthesis: no \"$key\" in the design JSON"
    }
    return [regexp -all -inline -- {[^\[\]",\s]+} $value]
}

set handle [open $design_json]
set json [read $handle]
close $handle
set top [json_value $json top]
set rtl [json_value $json files]
set macros [json_value $json macros]
regexp -- {"flow"\s*:\s*\{(.*?)\}} $json -> flow_json
set sdc_files [json_value $flow_json sdc]
puts "synthesis: $top, [llength $rtl] RTL files, macros: $macros"

# Find the macros' views in the kit list
set views {}
set handle [open [file join $kit macros.list]]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} { dict set views {*}$line }
}
close $handle
set macro_libs {}
foreach macro $macros {
    if {![dict exists $views $macro lib]} {
        puts stderr "synthesis: $macro has no Liberty in the kit list"
        exit 1
    }
    lappend macro_libs [dict get $views $macro lib]
}

set_thread_count 8

# Read the slow corner, LVT first, then SLVT, then the macros
set lib_dir [file join $kit asap7 lib NLDM]
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
read_liberty $macro_libs

read_lef -tech [file join $kit asap7 lef asap7_tech_1x_201209.lef]
read_lef [file join $kit asap7 lef asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $kit asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro $macros { read_lef [dict get $views $macro lef] }
source [file join $kit asap7 setRC.tcl]

# Bar the platform's small cells, latches and every flop without a scan twin. Scan flops and
# clock gates come only from the RTL and the scan swap. The flop with an asynchronous clear
# stays allowed for the reset synchronizers, which stand outside the scan chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A macro whose RTL is among the files, such as a hardened partition, stays a box
set boxes {}
foreach macro $macros { lappend boxes -blackbox $macro }
read_rtl -top $top -language 1800-2017 {*}$boxes $rtl
link_design $top

# Keep the instantiated clock gates, also those always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

foreach sdc $sdc_files { read_sdc -read_dir /opt/signoff $sdc }

file mkdir $out
synthesize -stages [file join $out stages]

report_results
report_cell_usage
report_checks -path_count 5 -digits 1
write_netlist [file join $out $top.v]
write_register_record [file join $out $top.registers.tsv]
