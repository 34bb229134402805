# Layout picture

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, and leave out the rails that hide them
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set options {}
foreach control {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Instances/Physical/* Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -width 900 {*}$options $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
