# ------------------------------------------------------------------------------
# floorplan.tcl -- outline, rows, macro tiers, blockages and taps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
load_libraries
read_verilog $netlist
link_design $design_name
set_thread_count $threads
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Area from the netlist
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The die is 1.2:1 exactly. Its height steps on the macro grid, and each step
# moves the width by 2.592 um, six steps of the site and M5 track grid. The
# height is the step whose core, inside the margin, comes nearest 50% of the
# area at the RTL freeze.
set core_area   [expr {($freeze_cell_area + $macro_area) / $core_utilization}]
set width_grid  [expr {$aspect_ratio * $macro_grid_y / $core_grid}]
if {abs($width_grid - round($width_grid)) > 1e-9} {
    error "a step of the die height is not a whole number of width grid steps"
}
set sum_sides   [expr {2 * $die_margin * ($aspect_ratio + 1)}]
set die_ideal   [expr {($sum_sides + sqrt($sum_sides ** 2 - 4 * $aspect_ratio * \
                    (4 * $die_margin ** 2 - $core_area))) / (2 * $aspect_ratio)}]
set die_height  [expr {$macro_grid_y * round($die_ideal / $macro_grid_y)}]
set die_width   [expr {$aspect_ratio * $die_height}]
set core_width  [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]

puts [format "cells           %8d"          $cell_count]
puts [format "cell area       %10.1f um2"  $cell_area]
puts [format "macro area      %10.1f um2"  $macro_area]
puts [format "core            %8.3f x %8.3f um (%.1f um2)" $core_width $core_height \
    [expr {$core_width * $core_height}]]
puts [format "die             %8.3f x %8.3f um, aspect %.4f" $die_width $die_height \
    [expr {$die_width / $die_height}]]
puts [format "utilization     %8.2f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin \
                     [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source [file join $stack_dir make_tracks.tcl]

# ------------------------------------------------------------------------------
# Macro placement
# ------------------------------------------------------------------------------

# Every macro has its signal pins on the west long edge (M4) and its supply
# pins as M4 bars across its full width. The left macro of each pair is
# mirrored (MY) so both pin edges face the channel between them.

proc find_macro {pattern master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

array set macro {}
array set macro_width {}
array set macro_height {}
foreach {key pattern master_name} $macro_plan {
    set macro($key) [find_macro $pattern $master_name]
    set master [$macro($key) getMaster]
    set macro_width($key)  [um [$master getWidth]]
    set macro_height($key) [um [$master getHeight]]
}

set core_lx $die_margin
set core_ly $die_margin
set core_ux [expr {$die_margin + $core_width}]
set core_uy [expr {$die_margin + $core_height}]

# South tier: ring pair over the packet pins, staging pair over the R pins
set south_y     [expr {$core_ly + $port_band}]
set x_ring_a    $core_lx
set x_ring_b    [expr {$x_ring_a + $macro_width(ring_a) + $pair_channel}]
set x_stage_lo  [expr {$x_ring_b + $macro_width(ring_b) + $back_channel}]
set x_stage_hi  [expr {$x_stage_lo + $macro_width(stage_lo) + $pair_channel}]

# North tier: tracker in the corner, slot pairs west of it
set x_tracker   [expr {$core_ux - $tracker_east_gap - $macro_width(tracker)}]
set y_tracker   [expr {$core_uy - $macro_height(tracker)}]
set y_slot      [expr {$core_uy - $macro_height(slot_0)}]
set x_slot_3    [expr {$x_tracker - $tracker_gap - $macro_width(slot_3)}]
set x_slot_2    [expr {$x_slot_3 - $slot_channel - $macro_width(slot_2)}]
set x_slot_1    [expr {$x_slot_2 - $back_channel - $macro_width(slot_1)}]
set x_slot_0    [expr {$x_slot_1 - $slot_channel - $macro_width(slot_0)}]

if {$x_stage_hi + $macro_width(stage_hi) > $core_ux || $x_slot_0 < $core_lx} {
    error "macro tiers do not fit a core $core_width um wide"
}

# key        x            y           orientation
set placements [list \
    ring_a     $x_ring_a    $south_y    MY \
    ring_b     $x_ring_b    $south_y    R0 \
    stage_lo   $x_stage_lo  $south_y    MY \
    stage_hi   $x_stage_hi  $south_y    R0 \
    slot_0     $x_slot_0    $y_slot     MY \
    slot_1     $x_slot_1    $y_slot     R0 \
    slot_2     $x_slot_2    $y_slot     MY \
    slot_3     $x_slot_3    $y_slot     R0 \
    tracker    $x_tracker   $y_tracker  R0 ]

foreach {key x y orientation} $placements {
    place_macro -macro_name [$macro($key) getName] -location [list $x $y] -orientation $orientation
    $macro($key) setPlacementStatus FIRM
    set box [$macro($key) getBBox]
    puts [format "%-10s %-40s %-3s at %8.3f %8.3f" $key [$macro($key) getName] \
        [$macro($key) getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ------------------------------------------------------------------------------
# Halos and blockages
# ------------------------------------------------------------------------------

set halo [dbu $macro_halo]
foreach {key x y orientation} $placements {
    odb::dbBox_create $macro($key) $halo $halo $halo $halo
}

# The channels between the backs of two pairs carry only wires: soft blockages
# keep the global placer from crowding them, while repair may still use them.
proc soft_blockage {lx ly ux uy} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
    $blockage setSoft
    puts [format "soft blockage   %8.3f %8.3f %8.3f %8.3f" $lx $ly $ux $uy]
}

set ring_b_box   [$macro(ring_b) getBBox]
set stage_lo_box [$macro(stage_lo) getBBox]
set slot_1_box   [$macro(slot_1) getBBox]
set slot_2_box   [$macro(slot_2) getBBox]
soft_blockage [um [$ring_b_box xMax]] [um [$ring_b_box yMin]] \
              [um [$stage_lo_box xMin]] [um [$ring_b_box yMax]]
soft_blockage [um [$slot_1_box xMax]] [um [$slot_1_box yMin]] \
              [um [$slot_2_box xMin]] $core_uy

# The lower corners of the two staging macros' pin edges, which face each
# other across their channel, take the pin wires and the port band's wires to
# the R pins, and global routing ran over at both. Soft blockages there keep
# the placer from packing them.
set stage_hi_box [$macro(stage_hi) getBBox]
soft_blockage [expr {[um [$stage_hi_box xMin]] - $corner_blockage}] \
              [expr {[um [$stage_hi_box yMin]] - $corner_blockage}] \
              [um [$stage_hi_box xMin]] \
              [expr {[um [$stage_hi_box yMin]] + $corner_blockage}]
soft_blockage [um [$stage_lo_box xMax]] \
              [expr {[um [$stage_lo_box yMin]] - $corner_blockage}] \
              [expr {[um [$stage_lo_box xMax]] + $corner_blockage}] \
              [expr {[um [$stage_lo_box yMin]] + $corner_blockage}]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

save_stage 1_floorplan
