# Layout picture from a DEF

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set def_file [file normalize $::env(LAYOUT_DEF)]
set picture [file normalize [setting_from_env LAYOUT_PICTURE [file rootname $def_file].png]]
set width [setting_from_env LAYOUT_WIDTH 1200]

# Read the layout
puts "picture: reading $def_file"
read_lefs
read_def $def_file

# Hide the supply nets so that the cells show, or show them for the grid
set options {}
if {[setting_from_env LAYOUT_GRID ""] eq ""} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}

file delete -force $picture
save_image -width $width {*}$options $picture
if {![file exists $picture]} {
    puts "picture: FAILED, no $picture"
    exit 1
}
puts "picture: wrote $picture"
