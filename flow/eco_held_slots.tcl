# ------------------------------------------------------------------------------
# eco_held_slots.tcl -- HELD_SLOTS logic added to the routed release database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_corner_libraries
read_db $::env(ECO_START_DB)
set_thread_count $threads
set block [ord::get_db_block]
set db    [ord::get_db]

# The incremental session takes the wires off every net whose pins change,
# and routes only those nets again.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
global_route -start_incremental
set logic_netlist $::env(ECO_LOGIC_NETLIST)
set patched_netlist $::env(ECO_PATCHED_NETLIST)
set eco_prefix eco_held_

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [um [$box xCenter]] [um [$box yCenter]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin is not connected"
    }
    return [$term getNet]
}

# The scan enable tree is kept from repair by dont_touch, which also bars new
# loads, so it is lifted for the one connection.
proc join_net {term net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::filler_masters}]
}

# ------------------------------------------------------------------------------
# Release instances by name
# ------------------------------------------------------------------------------

# Register names carry a suffix from synthesis, so each is found by the RTL
# name that it starts with.
set release_count 0
set insts_by_base {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        continue
    }
    incr release_count
    set name [plain [$inst getName]]
    if {[regexp {^([^$]+)\$} $name -> base]} {
        dict lappend insts_by_base $base $inst
    }
}
puts "release instances without filler: $release_count"

proc register {base} {
    if {![dict exists $::insts_by_base $base]} {
        error "no register $base in the release database"
    }
    set found [dict get $::insts_by_base $base]
    if {[llength $found] != 1} {
        error "[llength $found] registers named $base"
    }
    return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# Taps on the release netlist
# ------------------------------------------------------------------------------

# Each input of the added logic names a release net. Single nets are tapped
# where they are, and the wide control signals at the copy nearest the load
# (see below).
set taps {}
for {set slot 0} {$slot < 256} {incr slot} {
    set flop [register [format {u_tracker.slot_group[%d].slot[%d].slot_held} \
        [expr {$slot / 16}] [expr {$slot % 16}]]]
    dict set taps "held_n\[$slot\]"    [pin_net $flop QN]
    dict set taps "held_next\[$slot\]" [pin_net $flop D]
}
for {set bit 0} {$bit < 10} {incr bit} {
    dict set taps "data_word_n\[$bit\]" [pin_net [register "u_registers.data_word\[$bit\]"] QN]
}

# The read data of bits 8:0 reaches its port through a buffer or a pair of
# inverters. The first cell of that stage takes the new data instead.
proc driver_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

set port_buffers {}
for {set bit 0} {$bit < 9} {incr bit} {
    set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
    set buffer [driver_of $port_net]
    if {$buffer ne "" && [string match INV* [[$buffer getMaster] getName]]} {
        set buffer [driver_of [pin_net $buffer A]]
        if {$buffer eq "" || ![string match INV* [[$buffer getMaster] getName]]} {
            error "ahb_hrdata\[$bit\] is driven by one inverter"
        }
    } elseif {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "ahb_hrdata\[$bit\] is driven by neither a buffer nor an inverter pair"
    }
    dict set taps "read_data_old\[$bit\]" [pin_net $buffer A]
    dict set port_buffers "read_data_new\[$bit\]" $buffer
}

# The control signals leave their flip-flops through buffer trees. Every net
# of a tree with the flip-flop's polarity carries the same value.
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    set inverted {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && ![llength [$out getBTerms]]} {
                lappend found $out
                lappend queue $out
            }
        }
    }
    return $found
}

set control_taps {}
foreach {port base} {
    fab_clear_n     u_reset_control.fab_clear_q
    gen_clear_n     u_reset_control.gen_clear_q
    clear_seen_n    u_tracker.clear_seen
    release_all_n   u_tracker.release_all
    write_fresh_n   u_tracker.write_fresh
    completion_q_n  u_tracker.completion_q
} {
    dict set control_taps $port [tree_nets [pin_net [register $base] QN]]
}

# ------------------------------------------------------------------------------
# Added logic from its netlist
# ------------------------------------------------------------------------------

# The netlist is flat and written one pin per line, so cells and their pins
# are read line by line.
set cells {}
set current {}
set handle [open $logic_netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\($} $line -> master name]} {
        set current [list [plain $name] $master]
        set pins {}
    } elseif {[llength $current] && [regexp {^\s*\.([A-Z0-9]+)\((\S+)\),?$} $line -> pin net]} {
        lappend pins $pin $net
    } elseif {[llength $current] && [regexp {^\s*\);} $line]} {
        lappend cells [concat $current [list $pins]]
        set current {}
    }
}
close $handle
if {![llength $cells]} {
    error "no cells read from $logic_netlist"
}

# The registers take the names that synthesis of the patched RTL gives them,
# with the brackets escaped as in the rest of the database.
set handle [open $patched_netlist]
set patched_text [read $handle]
close $handle
proc patched_name {base} {
    set pattern [string map {[ \\[ ] \\] . \\.} $base]
    if {![regexp "\\\\($pattern\\\$\[^ \]+) " $::patched_text -> name]} {
        error "no register $base in $::patched_netlist"
    }
    return [string map {[ \\[ ] \\]} $name]
}

set new_insts {}
set new_flops {}
set internal_nets {}
set kinds {}
foreach cell $cells {
    lassign $cell name master pins
    if {[regexp {^([a-z_]+(\[\d+\])?)\$} $name -> register]} {
        set inst_name [patched_name u_tracker.$register]
        set twin [dict get $scan_twin [regsub {_ASAP7_75t_[A-Z]+$} $master {}]]
        set master_name ${twin}_ASAP7_75t_L
    } else {
        set inst_name $eco_prefix[string trim $name _]
        set master_name $master
    }
    set master_ref [$db findMaster $master_name]
    if {$master_ref eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master_ref $inst_name]
    dict incr kinds $master_name
    lappend new_insts $inst
    foreach {pin net} $pins {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        if {[dict exists $taps $net]} {
            $term connect [dict get $taps $net]
        } elseif {[dict exists $port_buffers $net]} {
            set wire_name $eco_prefix[string map {[ _ ] {}} $net]
            if {![dict exists $internal_nets $wire_name]} {
                dict set internal_nets $wire_name [odb::dbNet_create $block $wire_name]
            }
            set buffer_in [[dict get $port_buffers $net] findITerm A]
            $buffer_in disconnect
            $buffer_in connect [dict get $internal_nets $wire_name]
            $term connect [dict get $internal_nets $wire_name]
        } elseif {$net eq "clk"} {
            # joined to a clock leaf once placed
        } elseif {[dict exists $control_taps $net]} {
            dict lappend control_pins $net $term
        } elseif {[regexp {^_\d+_$} $net]} {
            set wire_name ${eco_prefix}n[string trim $net _]
            if {![dict exists $internal_nets $wire_name]} {
                dict set internal_nets $wire_name [odb::dbNet_create $block $wire_name]
            }
            $term connect [dict get $internal_nets $wire_name]
        } else {
            error "net $net of $name is neither a tap nor internal"
        }
    }
    if {[string match SDF* $master_name]} {
        lappend new_flops $inst
    }
}
puts "added cells: [llength $new_insts], flip-flops [llength $new_flops]"
foreach kind [lsort [dict keys $kinds]] {
    puts [format "    %-24s %4d" $kind [dict get $kinds $kind]]
}

# ------------------------------------------------------------------------------
# First positions
# ------------------------------------------------------------------------------

# Each added cell starts at the mean of the release cells and added cells on
# its nets, found by repeated averaging with the release cells held fixed.
# Control and clock nets span the block and are left out.
set anchors {}
set neighbours {}
foreach inst $new_insts {
    set points {}
    set others {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$other_inst in $new_insts} {
                lappend others $other_inst
            } else {
                lappend points [location $other_inst]
            }
        }
    }
    dict set anchors $inst $points
    dict set neighbours $inst $others
}

set centre_x 0.0
set centre_y 0.0
set count 0
foreach inst $new_insts {
    foreach point [dict get $anchors $inst] {
        set centre_x [expr {$centre_x + [lindex $point 0]}]
        set centre_y [expr {$centre_y + [lindex $point 1]}]
        incr count
    }
}
set start [list [expr {$centre_x / $count}] [expr {$centre_y / $count}]]
set position {}
foreach inst $new_insts {
    dict set position $inst $start
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_insts {
        set points [dict get $anchors $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $position $other]
        }
        if {![llength $points]} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set position $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Control signals
# ------------------------------------------------------------------------------

# Each pin takes the nearest net of its signal's tree, by the driver's place.
set control_loads {}
dict for {signal terms} $control_pins {
    foreach term $terms {
        set here [dict get $position [$term getInst]]
        set best ""
        foreach net [dict get $control_taps $signal] {
            set driver [$net getFirstOutput]
            set gap [distance $here [location [$driver getInst]]]
            if {$best eq "" || $gap < $best_gap} {
                set best $net
                set best_gap $gap
            }
        }
        $term connect $best
        dict incr control_loads "$signal [$best getName]"
    }
}
dict for {key loads} $control_loads {
    puts [format "control tap %-44s %3d loads" $key $loads]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Filler is taken out and every other cell locked, so that only the given
# cells move. The filler that they do not cover goes back under its own name,
# and the gaps left beside them are filled anew.
proc place_cells {cells filler_prefix} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set fillers {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} {
            lassign [$inst getLocation] x y
            set box [$inst getBBox]
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
                [$box xMin] [$box yMin] [$box xMax]]
            odb::dbInst_destroy $inst
        }
    }
    set moving {}
    foreach inst $cells {
        dict set moving $inst 1
    }
    set unlocked {}
    foreach inst [$block getInsts] {
        if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }

    set covered {}
    foreach inst $cells {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set removed 0
    foreach filler $fillers {
        lassign $filler name master x y orient left bottom right
        set overlap 0
        if {[dict exists $covered $bottom]} {
            foreach span [dict get $covered $bottom] {
                if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            incr removed
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement -prefix $filler_prefix $::filler_masters
    check_placement
    puts "filler: $restored restored, $removed taken out under [llength $cells] placed cells"
}

place_cells $new_insts ECO_FILLER_

set moved 0
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set moved [expr {max($moved, [distance [list $x $y] [location $inst]])}]
}
puts [format "largest legalization move of an added cell: %.1f um" $moved]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# A new flip-flop joins the leaf net of the nearest release flip-flop that the
# clk_fab tree drives through buffers alone, with at most two new sinks a leaf.
proc clock_root {net} {
    set seen 0
    while {[incr seen] < 64} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set leaf_root {}
set leaf_flops {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || ![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_root $net]} {
        dict set leaf_root $net [clock_root $net]
    }
    if {[dict get $leaf_root $net] eq "clk_fab"} {
        lappend leaf_flops [list $inst [location $inst]]
    }
}
set new_sinks {}
foreach flop $new_flops {
    set here [location $flop]
    set best ""
    foreach entry $leaf_flops {
        lassign $entry inst point
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $new_sinks $net] && [dict get $new_sinks $net] >= 2} {
            continue
        }
        set gap [distance $here $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    [$flop findITerm CLK] connect $best
    dict incr new_sinks $best
}
puts "clock leaf nets taking new sinks: [dict size $new_sinks]"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# A new flip-flop goes into the chain right after the nearest scan flip-flop
# whose output feeds the next scan input directly, and takes its scan enable.
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    foreach term [$net getITerms] {
        set load [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {($pin eq "SI" && [regexp {^SDF} [[$load getMaster] getName]]) ||
            ($pin eq "A" && [string match scan_out_gate_* [$load getName]])} {
            return $term
        }
    }
    return ""
}

proc chain_index {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set steps 0} {$steps < 5000} {incr steps} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set name [[lindex $bterms 0] getName]
            if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
                error "scan path of [plain [$inst getName]] starts at $name"
            }
            return $index
        }
        set driver [[$net getFirstOutput] getInst]
        if {[regexp {^SDF} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "scan path of [plain [$inst getName]] passes [[$driver getMaster] getName]"
        }
    }
    error "scan path of [plain [$inst getName]] does not end"
}

set candidates {}
foreach entry $leaf_flops {
    set inst [lindex $entry 0]
    if {[scan_successor $inst] ne ""} {
        lappend candidates $entry
    }
}
set inserted {}
set successors {}
foreach flop $new_flops {
    set here [location $flop]
    set best ""
    foreach entry $candidates {
        set gap [distance $here [lindex $entry 1]]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $entry 0]
            set best_gap $gap
        }
    }
    set successor [scan_successor $best]
    lappend successors $successor
    join_net [$flop findITerm SI] [[$best findITerm QN] getNet]
    join_net [$flop findITerm SE] [[$best findITerm SE] getNet]
    $successor disconnect
    join_net $successor [[$flop findITerm QN] getNet]
    set chain [chain_index $flop]
    dict lappend inserted $chain $flop
    lappend candidates [list $flop $here]
    puts [format "scan: %-40s after %-56s chain %2d" [plain [$flop getName]] [plain [$best getName]] $chain]
}

# Chain report with the new lengths
set report_in  [open $::env(ECO_START_CHAINS)]
set report_out [open [file join $flow_dir scan_chains.txt] w]
gets $report_in header
puts $report_out $header
while {[gets $report_in line] >= 0} {
    lassign $line index clock length first last
    set added 0
    if {[dict exists $inserted $index]} {
        set added [llength [dict get $inserted $index]]
        foreach flop [dict get $inserted $index] {
            if {[string match scan_out_gate_* [[[scan_successor $flop] getInst] getName]]} {
                set last [$flop getName]
            }
        }
    }
    puts $report_out [format "%-6d %-8s %7d  %-50s %s" $index $clock [expr {$length + $added}] $first $last]
    puts [format "chain %2d: %4d -> %4d" $index $length [expr {$length + $added}]]
}
close $report_in
close $report_out

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# Every net with a new or moved pin loses its wires, and the router wires it
# again. All other wires stay as they were.
set changed {}
foreach inst $new_insts {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
foreach buffer [dict values $port_buffers] {
    set net [[$buffer findITerm A] getNet]
    dict set changed [$net getName] $net
}
foreach flop $new_flops {
    set net [[$flop findITerm QN] getNet]
    dict set changed [$net getName] $net
}
set rerouted 0
set wire_file [open [file join $flow_dir eco_nets.txt] w]
foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $wire_file [plain $name]
    incr rerouted
}
close $wire_file
puts "nets routed again: $rerouted"

global_route -end_incremental

proc route_changed {} {
    detailed_route \
        -output_drc           [file join $::flow_dir 11_held_slots_drc.rpt] \
        -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer    $::max_routing_layer \
        -verbose              1
}
route_changed

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# As in the release's repair stage, the constraints are read on extracted
# wires, and the wires again, so that the port delays see the clock arrivals.
set ::clock_tree_built 1
source [file join $stack_dir setRC.tcl]
proc time_routed {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    set spef [file join $::flow_dir $name.spef]
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $::sdc_func
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
time_routed 11_held_slots
report_corners "held slots ECO, routed"

# ------------------------------------------------------------------------------
# Hold on the new paths
# ------------------------------------------------------------------------------

# The new flip-flops and the scan inputs after them take a delay cell where
# their hold slack is under the release's repair margin at either corner.
# Release paths are not touched.
set hold_pins {}
foreach flop $new_flops {
    foreach pin {D SI} {
        lappend hold_pins "[$flop getName]/$pin"
    }
}
foreach term $successors {
    lappend hold_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc short_hold_pins {pins} {
    set found {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $pins] \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max $::eco_hold_margin] {
            dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    return $found
}

set hold_buffers {}
for {set round 1} {$round <= 2} {incr round} {
    set short [short_hold_pins $hold_pins]
    puts "hold round $round: [dict size $short] new ends under $eco_hold_margin ps"
    if {![dict size $short]} {
        break
    }
    global_route -start_incremental
    unset_dont_use $hold_cells
    set added {}
    dict for {pin slack} $short {
        puts [format "    %-60s %6.1f ps" $pin $slack]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
            -buffer_name eco_held_hold -net_name eco_held_hold_net
    }
    set_dont_use $hold_cells
    foreach inst [$block getInsts] {
        if {[string match eco_held_hold* [$inst getName]] && $inst ni $hold_buffers} {
            lappend added $inst
        }
    }
    place_cells $added ECO_HOLD_FILLER_${round}_
    lappend hold_buffers {*}$added
    global_route -end_incremental
    route_changed
    time_routed 11_held_slots_hold_$round
    report_corners "held slots ECO, hold round $round"
}
puts "hold buffers added: [llength $hold_buffers]"
if {[dict size [short_hold_pins $hold_pins]]} {
    error "new ends still under the hold margin after two rounds"
}

# The worst paths into the new flip-flops, and out of them
set paths_file [file join $flow_dir 11_held_slots_paths.rpt]
file delete $paths_file
set new_registers [get_cells -quiet [lmap flop $new_flops {$flop getName}]]
if {[llength $new_registers] != [llength $new_flops]} {
    error "[llength $new_registers] of [llength $new_flops] new flip-flops found for timing"
}
foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -to $new_registers -group_path_count 3 \
        -fields {slew capacitance} -digits 1 >> $paths_file
    report_checks -path_delay $side -scenes $corner -from $new_registers -group_path_count 3 \
        -fields {slew capacitance} -digits 1 >> $paths_file
}

# ------------------------------------------------------------------------------
# Checks and files
# ------------------------------------------------------------------------------

global_connect
set antenna_count [check_antennas]
if {$antenna_count} {
    error "$antenna_count antenna violations"
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        error "[plain [$inst getName]] is not placed"
    }
}

save_stage 11_held_slots
write_db  [file join $flow_dir final.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $flow_dir final.v]
