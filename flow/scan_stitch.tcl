# ------------------------------------------------------------------------------
# scan_stitch.tcl -- sixteen chains by location, one clock each
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_1_seed_place
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock of each scan flip-flop
# ------------------------------------------------------------------------------

# The clock pin is traced back through clock gates (GCLK to CLK) and single
# input buffers or inverters to a clock port.
array set clock_of_net {}
proc clock_port {net} {
    set start $net
    set seen {}
    while {1} {
        if {[info exists ::clock_of_net($net)]} {
            set port $::clock_of_net($net)
            break
        }
        if {[dict exists $seen $net]} {
            error "clock loop at net [$net getName]"
        }
        dict set seen $net 1
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
    foreach visited [dict keys $seen] {
        set ::clock_of_net($visited) $port
    }
    return $port
}

set domains {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $clock]} {
        error "[$inst getName] is clocked by $clock, which has no chains"
    }
    set box [$inst getBBox]
    dict lappend domains $clock [list $inst [um [$box xCenter]] [um [$box yCenter]]]
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each clock's flip-flops are cut into vertical strips of equal count, west to
# east. A chain runs up the west half of its strip and down the east half, so
# both of its ends lie near the south edge and the scan pins.
set chains {}
foreach {clock count} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "no scan flip-flop on $clock"
    }
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]
        set half [expr {[llength $members] / 2}]
        set up   [lsort -real -index 2 [lrange $members 0 [expr {$half - 1}]]]
        set down [lsort -real -decreasing -index 2 [lrange $members $half end]]
        set order {}
        foreach entry [concat $up $down] {
            lappend order [lindex $entry 0]
        }

        # A chain must not end on a synchronizer's first stage: its scan
        # output would then be a metastable capture. Swap it further in.
        set end [expr {[llength $order] - 1}]
        for {set k $end} {$k >= 0} {incr k -1} {
            if {![string match $sync_first_pattern [[lindex $order $k] getName]]} {
                break
            }
        }
        if {$k < 0} {
            error "chain on $clock holds only synchronizer first stages"
        }
        if {$k != $end} {
            set moved [lindex $order $end]
            lset order $end [lindex $order $k]
            lset order $k $moved
        }
        lappend chains [list $clock $order]
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net  [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
        $term connect $net
    }
    return $net
}

# True when a net is driven by a tie cell, directly or through buffers
proc tied_off {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Removes a net that drives nothing, with its buffer or tie driver, upwards
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads} {
            return
        }
        set driver [$net getFirstOutput]
        set next "NULL"
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set scan_enable [port_net scan_en]
set scan_out_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set report [open [file join $flow_dir scan_chains.txt] w]
puts $report [format "%-6s %-8s %7s  %-50s %s" chain clock length first last]

set index 0
foreach chain $chains {
    lassign $chain clock order
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan outputs low. Synthesis drives each through a
    # buffer from a shared tie: the port leaves that for the chain's last
    # flip-flop, and buffers and ties left without loads are removed.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        if {![tied_off $old]} {
            error "scan_out\[$index\] is not tied off in the netlist"
        }
        $bterm disconnect
        remove_unloaded $old
    }

    # The last flip-flop of a chain can be a data register without reset,
    # which would leave the port unknown in functional mode. An AND with
    # scan_en holds every scan output at 0 there, as the RTL does.
    set last [lindex $order end]
    set gate [odb::dbInst_create $block $scan_out_gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated
    $bterm connect $gated
    set box [$last getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED

    puts $report [format "%-6d %-8s %7d  %-50s %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Functional mode holds scan_en by case analysis, and repair does not buffer
# such a net, so the tree is built here: groups of nearby loads, cut at the
# median of their longer side, each under a buffer at its centre, level by
# level up to the port. The buffers and nets are kept from later repair, so
# the upper levels get a stronger buffer and fewer loads: with the leaf buffer
# and 24 loads there, a net spanned a quarter of the core and the inputs of
# the second level reached 360 ps of slew at SS against the 320 ps limit, and
# with the stronger buffer alone still 322 ps at FF.
proc split_groups {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs {}
    set ys {}
    foreach member $members {
        lappend xs [lindex $member 1]
        lappend ys [lindex $member 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_groups [lrange $sorted $half end] $limit]]
}

set loads {}
foreach term [$scan_enable getITerms] {
    set box [[$term getInst] getBBox]
    lappend loads [list $term [um [$box xCenter]] [um [$box yCenter]]]
}
set leaf_master  [[ord::get_db] findMaster $scan_enable_buffer]
set trunk_master [[ord::get_db] findMaster $scan_trunk_buffer]
set level 0
set buffers 0
set kept {}
set fanout $scan_enable_fanout
while {[llength $loads] > $fanout} {
    incr level
    set next {}
    set group_index 0
    foreach group [split_groups $loads $fanout] {
        set name "scan_en_buffer_${level}_$group_index"
        set buffer [odb::dbInst_create $block [expr {$level == 1 ? $leaf_master : $trunk_master}] $name]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$group_index"]
        set x 0.0
        set y 0.0
        foreach member $group {
            set term [lindex $member 0]
            $term disconnect
            $term connect $net
            set x [expr {$x + [lindex $member 1] / [llength $group]}]
            set y [expr {$y + [lindex $member 2] / [llength $group]}]
        }
        [$buffer findITerm Y] connect $net
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        lappend kept $buffer $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr group_index
        incr buffers
    }
    foreach member $next {
        [lindex $member 0] connect $scan_enable
    }
    set loads $next
    set fanout $scan_trunk_fanout
}
foreach object [concat $kept $scan_enable] {
    $object setDoNotTouch 1
}
puts "scan_en tree: $buffers buffers in $level levels, [llength $loads] loads on the port"

set lengths {}
foreach chain $chains {
    lappend lengths [llength [lindex $chain 1]]
}
puts "scan chains: $index, lengths [lsort -integer -unique $lengths]"
puts "chain report: [file join $flow_dir scan_chains.txt]"

save_stage 5_2_scan_stitch
