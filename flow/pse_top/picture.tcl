# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach lef [concat [glob [file join $platform lef asap7sc7p5t_28_*_1x_220121a.lef]] $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(STAGE_DEF)

# Show cells, macros and pins without the supply mesh
set hidden {Nets/Power Nets/Ground}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 2400 {*}$options $::env(PICTURE)
