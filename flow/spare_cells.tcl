# ------------------------------------------------------------------------------
# spare_cells.tcl -- clusters of tied spare cells for a metal-only fix
# ------------------------------------------------------------------------------

# Sourced by the placement stage after global placement, so that detailed
# placement legalizes the spares with the logic. One tie cell per cluster
# holds every input low, the flip-flops' clock, scan and data pins too, and
# every output stays open. The gates, ties and tie nets are kept from repair.
# The flip-flops are not: the clock tree builder stops on a dont_touch register
# (ODB-0370). Their clock pins hang on the tie net, so no tree reaches them,
# and the chains, stitched before, never take them (scan_order.tcl leaves
# spare_* out).

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Logic cells of the placed netlist: macros, taps and fill aside
set logic_cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        incr logic_cells
    }
}
set recipe_size 0
foreach {master count} $spare_cluster {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "spare master $master is not in the libraries"
    }
    incr recipe_size $count
}
set cluster_count [expr {max(1, round($spare_share * $logic_cells / $recipe_size))}]
set unit_clusters [expr {round($spare_unit_share * $cluster_count)}]
set even_clusters [expr {$cluster_count - $unit_clusters}]
puts [format "spare cells: %d clusters of %d for %d logic cells, %d spread and %d by unit" \
    $cluster_count $recipe_size $logic_cells $even_clusters $unit_clusters]

# ------------------------------------------------------------------------------
# Cluster centres
# ------------------------------------------------------------------------------

# Lloyd's iteration from a farthest-point start: each centre moves to the mean
# of the points nearest it, so the centres spread evenly over the points.
proc spread_centres {points count} {
    set mean_x 0.0
    set mean_y 0.0
    foreach point $points {
        set mean_x [expr {$mean_x + [lindex $point 0] / [llength $points]}]
        set mean_y [expr {$mean_y + [lindex $point 1] / [llength $points]}]
    }
    set centres [list [nearest_point $points $mean_x $mean_y]]
    set distance {}
    foreach point $points {
        lappend distance 1e18
    }
    while {[llength $centres] < $count} {
        lassign [lindex $centres end] cx cy
        set best -1
        set far -1.0
        set i 0
        foreach point $points {
            lassign $point x y
            set d [expr {min([lindex $distance $i], ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
            lset distance $i $d
            if {$d > $far} {
                set far $d
                set best $i
            }
            incr i
        }
        lappend centres [lindex $points $best]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums {}
        foreach centre $centres {
            lappend sums {0.0 0.0 0}
        }
        foreach point $points {
            lassign $point x y
            set best 0
            set near 1e18
            set k 0
            foreach centre $centres {
                set d [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
                if {$d < $near} {
                    set near $d
                    set best $k
                }
                incr k
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sx sy n
            lappend moved [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

proc nearest_point {points x y} {
    set best {}
    set near 1e18
    foreach point $points {
        set d [expr {([lindex $point 0] - $x) ** 2 + ([lindex $point 1] - $y) ** 2}]
        if {$d < $near} {
            set near $d
            set best $point
        }
    }
    return $best
}

# Standard-cell area: points of a grid over the core, clear of the macros
# with their halos and of the soft blockages of the channels
set core [$block getCoreArea]
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$macro_halo + $spare_clearance}]
        lappend keep_out [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
                               [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [expr {[um [$box xMin]] - $spare_clearance}] [expr {[um [$box yMin]] - $spare_clearance}] \
                           [expr {[um [$box xMax]] + $spare_clearance}] [expr {[um [$box yMax]] + $spare_clearance}]]
}
set free {}
for {set x [expr {[um [$core xMin]] + $spare_clearance}]} {$x <= [um [$core xMax]] - $spare_clearance} \
        {set x [expr {$x + $spare_grid_pitch}]} {
    for {set y [expr {[um [$core yMin]] + $spare_clearance}]} {$y <= [um [$core yMax]] - $spare_clearance} \
            {set y [expr {$y + $spare_grid_pitch}]} {
        set clear 1
        foreach box $keep_out {
            lassign $box lx ly ux uy
            if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free [list $x $y]
        }
    }
}

# A Lloyd centre can fall in a macro's notch, so it moves to the nearest
# free point.
set clusters {}
foreach centre [spread_centres $free $even_clusters] {
    lappend clusters [list spread {*}[nearest_point $free {*}$centre]]
}

# The units where fixes are likely share the other clusters. Each unit's go
# to the free points nearest the centroid of its cells, spare_unit_spacing
# apart from every other cluster.
set unit_index 0
foreach unit $spare_units {
    set count [expr {$unit_clusters / [llength $spare_units] + ($unit_index < $unit_clusters % [llength $spare_units])}]
    incr unit_index
    set x 0.0
    set y 0.0
    set cells 0
    foreach inst [$block getInsts] {
        if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set x [expr {$x + [um [$box xCenter]]}]
            set y [expr {$y + [um [$box yCenter]]}]
            incr cells
        }
    }
    if {!$cells} {
        error "no cell of $unit for its spare clusters"
    }
    set x [expr {$x / $cells}]
    set y [expr {$y / $cells}]
    puts [format "spare cells: %-12s %5d cells about %7.2f %7.2f" $unit $cells $x $y]
    set ranked {}
    foreach point $free {
        lappend ranked [list [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}] {*}$point]
    }
    foreach candidate [lsort -real -index 0 $ranked] {
        if {$count == 0} {
            break
        }
        lassign $candidate - px py
        set apart 1
        foreach cluster $clusters {
            if {hypot([lindex $cluster 1] - $px, [lindex $cluster 2] - $py) < $spare_unit_spacing} {
                set apart 0
                break
            }
        }
        if {$apart} {
            lappend clusters [list $unit $px $py]
            incr count -1
        }
    }
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# A cluster's cells stand in rows of spare_cluster_width about its centre,
# left for detailed placement to legalize.
set tie_master [[ord::get_db] findMaster $spare_tie]
set row [dbu $row_height]
set report [open [file join $flow_dir spare_cells.txt] w]
puts $report [format "%-8s %-12s %8s %8s %6s" cluster place x_um y_um cells]
set kept {}
set flops 0
set index 0
foreach cluster $clusters {
    lassign $cluster place cx cy
    set prefix [format spare_%02d $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    lappend kept $tie
    set members [list $tie]
    foreach {master_name count} $spare_cluster {
        set master [[ord::get_db] findMaster $master_name]
        regsub {_ASAP7_75t_\w+$} $master_name {} base
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${base}_$k]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] || [[$term getMTerm] getSigType] eq "CLOCK"} {
                    $term connect $tie_net
                }
            }
            if {[regexp {^(SDF|DFF)} $master_name]} {
                incr flops
            } else {
                lappend kept $inst
            }
            lappend members $inst
        }
    }
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, int(ceil(double($width) / [dbu $spare_cluster_width])))}]
    set x0 [expr {[dbu $cx] - [dbu $spare_cluster_width] / 2}]
    set x $x0
    set y [expr {[dbu $cy] - $rows * $row / 2}]
    foreach inst $members {
        if {$x > $x0 && $x + [[$inst getMaster] getWidth] > $x0 + [dbu $spare_cluster_width]} {
            set x $x0
            incr y $row
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
    }
    puts $report [format "%-8s %-12s %8.2f %8.2f %6d" $prefix $place $cx $cy [expr {[llength $members] - 1}]]
    incr index
}
close $report

set_dont_touch [get_cells [lmap inst $kept {$inst getName}]]
set_dont_touch [get_nets spare_*_tie_net]
puts [format "spare cells: %d in %d clusters, %d flip-flops, %d ties, list in %s" \
    [expr {$index * $recipe_size}] $index $flops $index [file join $flow_dir spare_cells.txt]]
