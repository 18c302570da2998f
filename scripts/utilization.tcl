# ------------------------------------------------------------------------------
# utilization.tcl -- core utilization of the final layout
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_def [expr {[info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) : [file join $flow_dir final.def]}]
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# Fill is left out. Taps are counted with the cells, as sign-off counts them.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {$name in $filler_masters} {
        continue
    } elseif {$name eq $tap_master} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core      [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used      [expr {$cell_area + $tap_area + $macro_area}]

puts [format "layout          %s" $layout_def]
puts [format "core area       %10.1f um2" $core_area]
puts [format "cells           %10.1f um2 (%d)" $cell_area $cells]
puts [format "taps            %10.1f um2" $tap_area]
puts [format "macros          %10.1f um2" $macro_area]
puts [format "utilization     %10.2f %%" [expr {100.0 * $used / $core_area}]]
