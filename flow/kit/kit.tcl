# Kit set-up

set platform_source [file join $::env(FLOW_HOME) platforms asap7]
set build [expr {[llength $argv] ? [lindex $argv 0] : "build/kit"}]
set platform [file join $build asap7]

# The memory release withdraws this macro, so no view of it may reach a build.
set withdrawn {fakeram_256x64}

proc withdrawn_view {name} {
    foreach macro $::withdrawn {
        if {[string match "${macro}.*" $name]} { return 1 }
    }
    return 0
}

# Copy the platform without the withdrawn views
# Files keep their times, so that a second run changes nothing and the flow reruns no stage.
proc copy_tree {from to} {
    file mkdir $to
    foreach path [lsort [glob -nocomplain -directory $from *]] {
        set name [file tail $path]
        set target [file join $to $name]
        if {[file type $path] eq "link"} {
            set path [file join [file dirname $path] [file readlink $path]]
        }
        if {[withdrawn_view $name]} {
            file delete -force $target
            puts "kit: left out $path"
        } elseif {[file isdirectory $path]} {
            copy_tree $path $target
        } elseif {![file exists $target] || [file type $target] eq "link" || [file size $target] != [file size $path]
                  || [file mtime $target] != [file mtime $path]} {
            file delete -force $target
            file copy $path $target
            file mtime $target [file mtime $path]
        }
    }
}

puts "kit: copying $platform_source to $platform"
copy_tree $platform_source $platform

# Collect macro views
set views {}
foreach lef [lsort [glob -directory [file join $platform lef] fake*.lef]] {
    set macro [file rootname [file tail $lef]]
    dict lappend views $macro lef $lef
    set lib [file join $platform lib NLDM $macro.lib]
    if {[file exists $lib]} { dict lappend views $macro lib $lib }
    set gds [file join $platform gds $macro.gds]
    if {[file exists $gds]} { dict lappend views $macro gds $gds }
}

# Refuse a withdrawn view that slipped through
dict for {macro kinds} $views {
    if {$macro in $withdrawn} {
        puts stderr "kit: $macro is withdrawn but still in $platform"
        exit 1
    }
}

# Write a file only when its text changes, so that make sees no new view
proc write_text {path text} {
    if {[file exists $path]} {
        set handle [open $path]
        set old [read $handle]
        close $handle
        if {$old eq $text} return
    }
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

# Write the view list
set list_file [file join $build macros.list]
set text ""
dict for {macro kinds} $views {
    dict for {kind path} $kinds {
        append text "$macro $kind [file normalize $path]\n"
    }
}
write_text $list_file $text

# Write the same list for make
set text "KIT_PLATFORM_DIR := [file normalize $platform]\n"
dict for {macro kinds} $views {
    dict for {kind path} $kinds {
        append text "KIT_[string toupper $kind]_$macro := [file normalize $path]\n"
    }
}
append text "KIT_MACROS := [dict keys $views]\n"
write_text [file join $build macros.mk] $text

puts "kit: [dict size $views] macros listed in $list_file"
set abstract_only [lmap macro [dict keys $views] { expr {[dict exists $views $macro gds] ? [continue] : $macro} }]
if {[llength $abstract_only]} {
    puts "kit: no GDS in the platform for [llength $abstract_only] macros ([join $abstract_only {, }])"
}
