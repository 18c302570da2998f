# ------------------------------------------------------------------------------
# scan_order.tcl -- chains ordered by clock leaf once the tree is built
# ------------------------------------------------------------------------------

# Sourced by the clock tree stage. The chains were stitched from the seed
# placement, so most links joined flip-flops on different leaves of the tree,
# and the skew between leaves became hold repair on SI pins. Each chain now
# walks the leaves in a serpentine and visits every flip-flop of a leaf in a
# row, so that most links have no skew. Chain ends, scan ports and the
# scan_en tree stay where the stitch stage put them.

set block [ord::get_db_block]

# Clock port behind a clock pin's net, through buffers and clock gates
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# A buffer or inverter left without loads goes, and so do those before it.
proc remove_unloaded_buffers {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                return $removed
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return $removed
        }
        set inst [$driver getInst]
        set next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "[$inst getName] has an undriven clock pin"
    }
    return [$driver getInst]
}

proc chain_input {inst} {
    return [[$inst findITerm SI] getNet]
}

proc chain_output {inst} {
    return [[$inst findITerm QN] getNet]
}

# Next scan flip-flop of a chain: the SI pin behind a net, through any
# buffers and inverters that repair put on the way
proc next_in_chain {net} {
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^SDF[HL]x} $master] && [[$term getMTerm] getName] eq "SI"} {
                return [list $inst $net]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Scan flip-flops of each chain in stitch order, from its scan_in port
proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    while {[llength [set found [next_in_chain $net]]]} {
        lappend members [lindex $found 0]
        set net [chain_output [lindex $found 0]]
    }
    return $members
}

# Head net of each chain, as the stitch stage left it
set chain_count 0
foreach {clock count} $scan_chains {
    incr chain_count $count
}
set head_net {}
set old_length {}
for {set index 0} {$index < $chain_count} {incr index} {
    set members [trace_chain $index]
    if {![llength $members]} {
        error "chain $index has no scan flip-flop behind scan_in\[$index\]"
    }
    lappend head_net [chain_input [lindex $members 0]]
    lappend old_length [llength $members]
}

# ------------------------------------------------------------------------------
# Leaf order
# ------------------------------------------------------------------------------

# Spare flip-flops (spare_cells.tcl) stay off the chains, their pins on a tie.
set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set leaf  [leaf_of $inst]
    set box   [$inst getBBox]
    dict lappend domains $clock [list $inst [um [$box xCenter]] [um [$box yCenter]] [$leaf getName]]
}

# Leaves are visited in columns of 20 um, up one column and down the next.
set column_width 20.0
set new_chains {}
set relinked 0
foreach {clock count} $scan_chains {
    set leaves {}
    foreach member [dict get $domains $clock] {
        dict lappend leaves [lindex $member 3] $member
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set x 0.0
        set y 0.0
        foreach member $members {
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set x [expr {$x / [llength $members]}]
        set y [expr {$y / [llength $members]}]
        set column [expr {int($x / $column_width)}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $leaf]
    }
    set order {}
    foreach entry [lsort -command {apply {{a b} {
        set by_column [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$by_column != 0} { return $by_column }
        return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
    }}} $keyed] {
        set members [dict get $leaves [lindex $entry 2]]
        # Inside a leaf the flip-flops follow the same direction as the walk.
        set sorted [lsort -real -index 2 $members]
        if {[lindex $entry 0] % 2} {
            set sorted [lreverse $sorted]
        }
        foreach member $sorted {
            lappend order [lindex $member 0]
        }
    }

    # Equal cuts, and no chain ends on a synchronizer's first stage
    set total [llength $order]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $order $first $last]
        set end [expr {[llength $members] - 1}]
        for {set k $end} {$k >= 0} {incr k -1} {
            if {![string match $sync_first_pattern [[lindex $members $k] getName]]} {
                break
            }
        }
        if {$k < 0} {
            error "chain on $clock holds only synchronizer first stages"
        }
        if {$k != $end} {
            set moved [lindex $members $end]
            lset members $end [lindex $members $k]
            lset members $k $moved
        }
        lappend new_chains [list $clock $members]
    }
}

# ------------------------------------------------------------------------------
# Relink
# ------------------------------------------------------------------------------

# Old SI links are cut first, so buffers that served only a link can go.
set cut_nets {}
foreach chain $new_chains {
    foreach inst [lindex $chain 1] {
        set term [$inst findITerm SI]
        set net [$term getNet]
        $term disconnect
        dict set cut_nets [$net getName] 1
    }
}

set report [open [file join $flow_dir scan_chains.txt] w]
puts $report [format "%-6s %-8s %7s  %-50s %s" chain clock length first last]
set index 0
set cross_leaf 0
foreach chain $new_chains {
    lassign $chain clock members
    set previous [lindex $head_net $index]
    set previous_leaf ""
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set leaf [[leaf_of $inst] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr cross_leaf
        }
        set previous_leaf $leaf
        set previous [chain_output $inst]
        incr relinked
    }
    set gate [$block findInst "scan_out_gate_$index"]
    if {$gate eq "NULL"} {
        error "no scan_out_gate_$index"
    }
    set gate_input [$gate findITerm A]
    set old_tail [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
    dict set cut_nets [$old_tail getName] 1
    # The gate stands at its pin, since scan_en holds its output constant in
    # functional mode and repair leaves such a net as it is. The wire from
    # the chain's last flip-flop is repaired instead.
    set last [lindex $members end]
    lassign [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] found pin_x pin_y
    $gate setLocation $pin_x [expr {$pin_y + [dbu $port_buffer_offset]}]
    puts $report [format "%-6d %-8s %7d  %-50s %s" $index $clock [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
    incr index
}
close $report

set removed 0
foreach name [dict keys $cut_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    incr removed [remove_unloaded_buffers $net]
}
puts "scan order: $relinked flip-flops in $index chains, $cross_leaf links between leaves, $removed cells removed"
