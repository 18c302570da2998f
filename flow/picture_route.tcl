# ------------------------------------------------------------------------------
# picture_route.tcl -- picture of the routed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def [file join $flow_dir final.def]

# Cells, macros, and M6 and M7 with the straps. The lower layers only
# grey the picture at this size.
set options {}
foreach {control value} {
    Layers/M1                 false
    Layers/M2                 false
    Layers/M3                 false
    Layers/M4                 false
    Layers/M5                 false
    Layers/V1                 false
    Layers/V2                 false
    Layers/V3                 false
    Layers/V4                 false
    Layers/V5                 false
    Layers/V6                 false
    Layers/Pad                false
    Misc/Instances/Names      false
    Misc/Instances/Pins       false
} {
    lappend options -display_option [list $control $value]
}

set picture [file join $flow_dir layout_route_full.png]
save_image -resolution 0.1 {*}$options $picture
puts "picture written to $picture"
