# ------------------------------------------------------------------------------
# cts.tcl -- clock trees, then setup and hold repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners 6_4_repair_timing
set block [ord::get_db_block]
read_sdc $sdc_func
source [file join $stack_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Clock nets are routed on M4 and M5, whose resistance is less than half of
# the platform's default for clock wires.
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -clock $clock_routing_layers

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder clocks a macro like a register, and the macros' input pins
# need about 50 ps of hold. The clock pins are taken off before the tree and
# hung on it afterwards at an earlier point (see below).
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set term [$inst findITerm clk]
    lappend macro_clock_pins $inst [$term getNet]
    $term disconnect
}

# ------------------------------------------------------------------------------
# Root buffers
# ------------------------------------------------------------------------------

# Both clock ports sit at the east end of the south edge. Each clock gets a
# root buffer at the centre of its sinks, so the long run from the port is one
# wide trunk and the tree is balanced about the logic that it clocks.
proc sink_centre {port_name} {
    set net [[ord::get_db_block] findNet $port_name]
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found term_x term_y
        if {!$found} {
            lassign [[$term getInst] getLocation] term_x term_y
        }
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
        incr count
    }
    return [list [expr {[um $x] / $count}] [expr {[um $y] / $count}] $count]
}

foreach clock_name {clk_fab clk_se} {
    lassign [sink_centre $clock_name] x y count
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $clock_name] \
        -location [list $x $y] -buffer_name ${clock_name}_root -net_name ${clock_name}_trunk
    puts [format "%-8s root buffer at %7.2f %7.2f for %d loads" $clock_name $x $y $count]
}
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list                $clock_buffers \
    -root_buf                $clock_root_buffer \
    -sink_clustering_size    $clock_leaf_fanout \
    -distance_between_buffers $clock_buffer_distance \
    {*}[tree_limit_options $clock_max_skew $clock_max_slew]

# The builder balances gated branches against free ones coarsely: the
# registers behind the gate of the resolver's tag entry 6 came 51 ps after
# those of the slot store at SS.
even_clock_trees $clock_even_skew

# ------------------------------------------------------------------------------
# Macro clock pins on the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each macro is clocked macro_clock_lead ahead of the registers around it: its
# pin goes through one buffer to the tree net whose estimated arrival there
# comes nearest that target at the fast corner. The lead covers the macro's
# input hold, and the macro's read path, which limits setup, gains it.
proc fast_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_min_rise]
}

proc tree_drivers {clock_net} {
    set drivers {}
    set frontier [list $clock_net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
                || [string match macro_clock* [$inst getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            lappend drivers $output
            lappend frontier [$output getNet]
        }
    }
    return $drivers
}

set macro_master [[ord::get_db] findMaster $macro_clock_buffer]
# Spare flip-flops, whose clock pins are tied, have no arrival.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend registers $inst
    }
}
foreach {inst old_net} $macro_clock_pins {
    set name [$inst getName]
    set clock_net $old_net
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]

    # The nearest registers, gated ones included, set the target: those
    # within 30 um, or within 60 or 90 um where there are none.
    set count 0
    foreach radius {30.0 60.0 90.0} {
        set sum 0.0
        foreach register $registers {
            set box [$register getBBox]
            if {abs([um [$box xCenter]] - $pin_x) + abs([um [$box yCenter]] - $pin_y) < $radius} {
                set sum [expr {$sum + [fast_arrival "[$register getName]/CLK"]}]
                incr count
            }
        }
        if {$count} {
            break
        }
    }
    if {$count == 0} {
        error "no register clocked within 90 um of $name"
    }
    set target [expr {$sum / $count - $macro_clock_lead}]

    # Tree nets that arrive early enough for the buffer and its wire are
    # tried in turn, nearest first, each timed with the buffer in place. A
    # deep tree can leave no net in the first window near a macro, so the
    # reach and the window widen once, and the wider pass also takes nets
    # that the estimate puts up to macro_clock_shortfall late: the nets
    # nearer the root lie farther off, and their long wire costs more slew
    # than the few picoseconds of lead lost.
    set ranked {}
    foreach {reach window shortfall} [list $macro_clock_reach $macro_clock_window 0.0 \
                                           [expr {1.5 * $macro_clock_reach}] [expr {2.0 * $macro_clock_window}] \
                                           $macro_clock_shortfall] {
        foreach driver [tree_drivers $clock_net] {
            lassign [$driver getAvgXY] found x y
            set distance [expr {abs([um $x] - $pin_x) + abs([um $y] - $pin_y)}]
            set arrival [fast_arrival "[[$driver getInst] getName]/Y"]
            set lead [expr {$target - $arrival - $macro_buffer_delay - $clock_wire_delay * $distance}]
            if {$distance > $reach || $lead < -$shortfall || $lead > $window} {
                continue
            }
            lappend ranked [list $distance $driver]
        }
        if {[llength $ranked]} {
            break
        }
        puts [format "%-40s no tree net within %.0f um and %.0f ps" $name $reach $window]
    }
    if {![llength $ranked]} {
        error "no clock tree net within $reach um of $name"
    }

    set buffer [odb::dbInst_create $block $macro_master "macro_clock_$name"]
    set net [odb::dbNet_create $block "macro_clock_net_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation [dbu [expr {$pin_x - 1.0}]] [dbu $pin_y]
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]

    # The buffer stands part of the way from the tree cell to the pin, so that
    # the tree net and the buffer share the wire. Halfway left two macro pins
    # at 60.6 and 60.3 ps of slew at TT against the 60 ps limit, so it stands
    # nearer the pin. The tree cell then drives the macro buffer's input and
    # most of the wire on top of its own loads, so a smaller one is sized up
    # to the macro clock buffer while it is tried and once it is chosen: the
    # slot store's fourth macro hung on a BUFx4 with five loads over 57 um,
    # whose net reached 65 ps of slew at SS against the tree's aim of 45 ps.
    set best ""
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$macro_clock_tries - 1}]] {
        set driver [lindex $entry 1]
        set driver_inst [$driver getInst]
        set driver_master [$driver_inst getMaster]
        $driver_inst swapMaster $macro_master
        lassign [$driver getAvgXY] found x y
        $buffer setLocation [dbu [expr {[um $x] + $macro_buffer_position * ($pin_x - [um $x])}]] \
                            [dbu [expr {[um $y] + $macro_buffer_position * ($pin_y - [um $y])}]]
        $input connect [$driver getNet]
        estimate_parasitics -placement
        set arrival [fast_arrival "$name/clk"]
        if {abs($arrival - $target) < $best_error} {
            set best_error [expr {abs($arrival - $target)}]
            set best $driver
            set best_arrival $arrival
        }
        $input disconnect
        $driver_inst swapMaster $driver_master
    }
    set best_inst [$best getInst]
    if {[[$best_inst getMaster] getName] ne $macro_clock_buffer} {
        puts [format "%-40s tree cell %s sized from %s to %s" $name [$best_inst getName] \
            [[$best_inst getMaster] getName] $macro_clock_buffer]
        $best_inst swapMaster $macro_master
    }
    lassign [$best getAvgXY] found x y
    $buffer setLocation [dbu [expr {[um $x] + $macro_buffer_position * ($pin_x - [um $x])}]] \
                        [dbu [expr {[um $y] + $macro_buffer_position * ($pin_y - [um $y])}]]
    $input connect [$best getNet]
    puts [format "%-40s target %6.1f ps, from %s, timed %6.1f ps" $name $target \
        [[$best getInst] getName] $best_arrival]
}
detailed_placement
estimate_parasitics -placement
foreach {inst old_net} $macro_clock_pins {
    puts [format "%-40s clock arrival %6.1f ps at the fast corner" [$inst getName] \
        [fast_arrival "[$inst getName]/clk"]]
}

# ------------------------------------------------------------------------------
# Scan chains in leaf order
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# The port delays follow the mean clock arrival at the registers once the tree
# is built, so the constraints are read again.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners clock_tree_synthesis

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_design
repair_scan_enable
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_cts
estimate_parasitics -placement
# Hold repair may use the delay cells. They cut the hold cells on the scan
# links and input ports by a tenth against BUFx2 alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_corners repair_timing
check_spare_cells

save_stage 7_cts
