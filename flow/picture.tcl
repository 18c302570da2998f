# ------------------------------------------------------------------------------
# picture.tcl -- small picture of the placed layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def [file join $flow_dir 6_4_repair_timing.def]

set picture [file join $flow_dir layout_full.png]

# Cells, macros and the M7 feed straps: the lower layers are left out, since
# at this size they only grey the picture.
set options {}
foreach {control value} {
    Layers/M1                 false
    Layers/M2                 false
    Layers/M3                 false
    Layers/M4                 false
    Layers/V1                 false
    Layers/V2                 false
    Layers/V3                 false
    Layers/V4                 false
    Layers/V5                 false
    Layers/V6                 false
    Layers/M5                 false
    Layers/M6                 false
    Layers/Pad                false
    Misc/Instances/Names      false
    Misc/Instances/Pins       false
} {
    lappend options -display_option [list $control $value]
}

save_image -resolution 0.1 {*}$options $picture
puts "picture written to $picture"
