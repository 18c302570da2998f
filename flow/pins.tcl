# ------------------------------------------------------------------------------
# pins.tcl -- every port on the south edge, in pin order
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

set handle [open $pin_order_file r]
set pins {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line group port width
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins $group [expr {$width > 1 ? "$port\[$bit\]" : $port}]
    }
}
close $handle

set listed {}
foreach {group name} $pins {
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin order names $name, which the design lacks"
    }
    dict set listed $name 1
}
foreach bterm [$block getBTerms] {
    if {![dict exists $listed [$bterm getName]]} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

# ------------------------------------------------------------------------------
# Spans of the edge
# ------------------------------------------------------------------------------

# Each group of interfaces is spread under the macros that it feeds: packet
# and AR pins under the ring pair, R pins from the staging pair's west edge
# to the middle of stage_hi, and the rest east of that.
proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no macro matches $pattern"
}

set core      [$block getCoreArea]
set stage_lo  [macro_box *u_stage_lo*]
set stage_hi  [macro_box *u_stage_hi*]
set split_1   [um [$stage_lo xMin]]
set split_2   [expr {([um [$stage_hi xMin]] + [um [$stage_hi xMax]]) / 2.0}]

# span   first x           last x             groups
set spans [list \
    west   [um [$core xMin]]  $split_1           {packet axi_ar} \
    read   $split_1           $split_2           {axi_r} \
    east   $split_2           [um [$core xMax]]  {dispatch completion ahb system} ]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

array set track_origin {}
array set track_step {}
foreach layer_name $pin_layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set track_origin($layer_name) [um $origin]
    set track_step($layer_name)   [um $step]
}

proc on_track {layer_name x} {
    set origin $::track_origin($layer_name)
    set step   $::track_step($layer_name)
    return [expr {$origin + $step * round(($x - $origin) / $step)}]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set index 0
set last_x {}
set narrowest {}
puts [format "%-6s %9s %9s %6s %9s" span from to pins pitch]
foreach {span span_lo span_hi groups} $spans {
    set members {}
    foreach {group name} $pins {
        if {$group in $groups} {
            lappend members $name
        }
    }
    set count [llength $members]
    set pitch [expr {($span_hi - $span_lo) / $count}]
    puts [format "%-6s %9.3f %9.3f %6d %9.4f" $span $span_lo $span_hi $count $pitch]

    set position 0
    foreach name $members {
        set layer_name [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
        set x [on_track $layer_name [expr {$span_lo + ($position + 0.5) * $pitch}]]
        if {[dict exists $last_x $layer_name]} {
            set gap [expr {$x - [dict get $last_x $layer_name]}]
            if {$gap < [dict get $pin_min_pitch $layer_name] - 1e-6} {
                error [format "%s on %s is %.3f um from the last pin on that layer" $name $layer_name $gap]
            }
            if {![dict exists $narrowest $layer_name] || $gap < [dict get $narrowest $layer_name]} {
                dict set narrowest $layer_name $gap
            }
        }
        dict set last_x $layer_name $x
        place_pin -pin_name $name -layer $layer_name -location [list $x 0] -force_to_die_boundary
        incr position
        incr index
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set edge [expr {[um [$core xMax]] - [um [$core xMin]]}]
set needed 0.0
foreach layer_name $pin_layers {
    set on_layer [expr {($index + [llength $pin_layers] - 1 - [lsearch $pin_layers $layer_name]) / [llength $pin_layers]}]
    set length [expr {$on_layer * [dict get $pin_min_pitch $layer_name]}]
    set needed [expr {max($needed, $length)}]
    puts [format "%-3s %5d pins, narrowest same-layer pitch %.3f um (least allowed %.3f)" \
        $layer_name $on_layer [dict get $narrowest $layer_name] [dict get $pin_min_pitch $layer_name]]
}
puts [format "south edge %.3f um, %d pins need at least %.3f um" $edge $index $needed]
if {$needed > $edge} {
    error "the south edge is too short for the pins"
}

save_stage 3_pins
