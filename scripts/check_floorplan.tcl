# ------------------------------------------------------------------------------
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(PIN_ORDER)]} {
    set pin_order_file $::env(PIN_ORDER)
}
set placed_def    [file join $flow_dir 6_4_repair_timing.def]
# PLACED_DEF judges another placed DEF, for the bad case of the tests.
if {[info exists ::env(PLACED_DEF)]} {
    set placed_def $::env(PLACED_DEF)
}
set floorplan_def [file join $flow_dir 1_floorplan.def]
foreach path [list $placed_def $floorplan_def $pin_order_file] {
    if {![file readable $path]} {
        puts "MISS cannot read $path"
        exit 1
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.01}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_lx  [um [$die xMin]];  set die_ly  [um [$die yMin]]
set die_ux  [um [$die xMax]];  set die_uy  [um [$die yMax]]
set core_lx [um [$core xMin]]; set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]; set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# ------------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ------------------------------------------------------------------------------

set die_width  [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]

# OUTLINE_DEF judges the outline of another DEF, for the bad case of the tests.
if {[info exists ::env(OUTLINE_DEF)]} {
    set handle [open $::env(OUTLINE_DEF) r]
    set outline [read $handle]
    close $handle
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $outline -> units]
        || ![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $outline -> x0 y0 x1 y1]} {
        puts "MISS no outline in $::env(OUTLINE_DEF)"
        exit 1
    }
    set die_width  [expr {double($x1 - $x0) / $units}]
    set die_height [expr {double($y1 - $y0) / $units}]
}
set aspect     [expr {$die_width / $die_height}]
puts [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]
# The width must be within one step of the site grid of the height times the
# aspect ratio.
set width_error [expr {$die_width - $aspect_ratio * $die_height}]
if {abs($width_error) >= $core_grid - 1e-6} {
    miss [format "aspect %.4f is not %.2f: the width is %.3f um off, over one %.3f um grid step" \
        $aspect $aspect_ratio $width_error $core_grid]
}

# The floorplan DEF holds the synthesized cells, unplaced, and the macros.
set handle [open $floorplan_def r]
set text [read $handle]
close $handle
if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1]
    || [list $x0 $y0 $x1 $y1] ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    miss "the floorplan and the placed design have different outlines"
}
set floorplan_area 0.0
set cell_area_now 0.0
set section [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
foreach {match master_name} [regexp -all -inline {\n\s*- \S+ (\S+)} $section] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        miss "floorplan cell $master_name has no LEF"
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set floorplan_area [expr {$floorplan_area + $area}]
    if {![$master isBlock]} {
        set cell_area_now [expr {$cell_area_now + $area}]
    }
}
set utilization [expr {$floorplan_area / $core_area}]
puts [format "floorplan utilization %.2f %% (cells and macros over a core of %.1f um2)" \
    [expr {100 * $utilization}] $core_area]

# The outline is sized from the cell area of the RTL freeze, so that area, and
# not the present netlist's, must come to 50%.
set macro_area [expr {$floorplan_area - $cell_area_now}]
set freeze_utilization [expr {($freeze_cell_area + $macro_area) / $core_area}]
puts [format "utilization at the RTL freeze area %.2f %%" [expr {100 * $freeze_utilization}]]
if {abs($freeze_utilization - $core_utilization) > 0.015} {
    miss [format "utilization at the RTL freeze area %.2f %% is not near %.0f %%" \
        [expr {100 * $freeze_utilization}] [expr {100 * $core_utilization}]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

array set macro {}
foreach {key pattern master_name} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        miss "$key: [llength $found] macros match $pattern"
        continue
    }
    set macro($key) [lindex $found 0]
}
if {[array size macro] != [llength $macro_plan] / 3} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}

proc edges {key} {
    set box [$::macro($key) getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Side on which a macro's signal pins lie, from their placed shapes
proc pin_side {key} {
    set inst $::macro($key)
    lassign [edges $key] lx ly ux uy
    set west 0
    set east 0
    foreach term [$inst getITerms] {
        if {[$term getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$term getBBox]
        if {[near [um [$box xMin]] $lx]} { incr west }
        if {[near [um [$box xMax]] $ux]} { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}

# Flush with a core edge or at least 14 um from it, so every row gets taps
foreach key [array names macro] {
    lassign [edges $key] lx ly ux uy
    foreach {side gap} [list west [expr {$lx - $core_lx}] south [expr {$ly - $core_ly}] \
                             east [expr {$core_ux - $ux}] north [expr {$core_uy - $uy}]] {
        if {$gap < -0.001} {
            miss [format "%s extends %.3f um beyond the core on the %s" $key [expr {-$gap}] $side]
        } elseif {$gap > 0.01 && $gap < 14.0} {
            miss [format "%s is %.3f um from the %s core edge (flush or 14 um)" $key $gap $side]
        }
    }
}

# Pairs face each other across their channel
foreach {left right channel} [list ring_a ring_b $pair_channel stage_lo stage_hi $pair_channel \
                                   slot_0 slot_1 $slot_channel slot_2 slot_3 $slot_channel] {
    lassign [edges $left]  left_lx left_ly left_ux left_uy
    lassign [edges $right] right_lx right_ly right_ux right_uy
    set gap [expr {$right_lx - $left_ux}]
    puts [format "%-8s %-8s channel %7.3f um, orientations %s %s, pins %s %s" $left $right $gap \
        [$macro($left) getOrient] [$macro($right) getOrient] [pin_side $left] [pin_side $right]]
    if {$gap < $channel - 0.001 || $gap > $channel + 0.5} {
        miss [format "channel %s-%s is %.3f um, not %.1f" $left $right $gap $channel]
    }
    if {![near $left_ly $right_ly]} {
        miss "$left and $right are not level"
    }
    if {[$macro($left) getOrient] ne "MY" || [$macro($right) getOrient] ne "R0"} {
        miss "$left and $right are not MY and R0"
    }
    if {[pin_side $left] ne "east" || [pin_side $right] ne "west"} {
        miss "the pins of $left and $right do not face their channel"
    }
}

# Tiers: ring and staging pairs level in the south, slots and tracker on the
# north edge, tracker in the north-east corner with its pins to the west
lassign [edges ring_a] ring_lx ring_ly
lassign [edges stage_lo] stage_lx stage_ly
if {![near $ring_ly $stage_ly]} {
    miss "ring and staging pairs are not level"
}
foreach key {slot_0 slot_1 slot_2 slot_3 tracker} {
    lassign [edges $key] lx ly ux uy
    if {![near $uy $core_uy]} {
        miss "$key is not on the north core edge"
    }
}
lassign [edges tracker] lx ly ux uy
if {![near $ux [expr {$core_ux - $tracker_east_gap}]] || [pin_side tracker] ne "west"} {
    miss [format "the tracker is not %.1f um from the north-east corner with its pins to the west" \
        $tracker_east_gap]
}

# No cell in a macro halo
set halo_faults 0
foreach key [array names macro] {
    lassign [edges $key] lx ly ux uy
    set keep [list [expr {$lx - $macro_halo}] [expr {$ly - $macro_halo}] \
                   [expr {$ux + $macro_halo}] [expr {$uy + $macro_halo}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {[um [$box xMax]] > [lindex $keep 0] + 0.001 && [um [$box xMin]] < [lindex $keep 2] - 0.001
            && [um [$box yMax]] > [lindex $keep 1] + 0.001 && [um [$box yMin]] < [lindex $keep 3] - 0.001} {
            incr halo_faults
            if {$halo_faults <= 5} {
                miss "[$inst getName] lies in the halo of $key"
            }
        }
    }
}
if {$halo_faults > 5} {
    miss "$halo_faults cells in macro halos in all"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set handle [open $pin_order_file r]
set expected {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line group port width
    if {![string is integer -strict $width]} {
        miss "pin order line not understood: $line"
        continue
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend expected [expr {$width > 1 ? "$port\[$bit\]" : $port}]
    }
}
close $handle

set placed_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "port $name has [llength $pins] pin shapes"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $pin_layers} {
        miss "port $name is on $layer"
    }
    if {![near [um [$box yMin]] $die_ly]} {
        miss "port $name is not on the south edge"
    }
    lappend placed_pins [list $name [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]]
}
set order {}
foreach entry [lsort -real -index 1 $placed_pins] {
    lappend order [lindex $entry 0]
}
if {$order ne $expected} {
    for {set i 0} {$i < [llength $order]} {incr i} {
        if {[lindex $order $i] ne [lindex $expected $i]} {
            break
        }
    }
    miss "pin $i from the west is [lindex $order $i], the pin order wants [lindex $expected $i]"
}
puts "pins: [llength $order] placed, [llength $expected] in the pin order"

proc median_x {pattern} {
    set xs {}
    foreach entry $::placed_pins {
        if {[string match $pattern [lindex $entry 0]]} {
            lappend xs [lindex $entry 1]
        }
    }
    set xs [lsort -real $xs]
    return [lindex $xs [expr {[llength $xs] / 2}]]
}
lassign [edges ring_a] ring_lx
lassign [edges ring_b] - - ring_ux
lassign [edges stage_lo] stage_lx
lassign [edges stage_hi] - - stage_ux
set packet_x [median_x {pkt_data*}]
set read_x   [median_x {axi_rdata*}]
if {$packet_x eq "" || $packet_x < $ring_lx || $packet_x > $ring_ux} {
    miss "the packet pins are not under the ring pair"
}
if {$read_x eq "" || $read_x < $stage_lx || $read_x > $stage_ux} {
    miss "the R pins are not under the staging pair"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Repair puts buffers and inverter pairs on scan nets.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers and inverters
proc loads_of {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[loads_of $out]
            }
        } else {
            lappend loads $term
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads $bterm
    }
    return $loads
}

# Port at the root of a net, looking back through buffers, inverters and
# clock gates
proc root_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set bterms [$net getBTerms]
        foreach bterm $bterms {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Spare flip-flops (flow/spare_cells.tcl) lie on no chain with SE on a tie
# by design, so spare_* is left out by name.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
        set enable [root_port [[$inst findITerm SE] getNet]]
        if {$enable ne "scan_en"} {
            miss "SE of [$inst getName] does not come from scan_en"
        }
    }
}

set chain_count 0
dict for {clock count} $scan_chains {
    incr chain_count $count
}
set clock_chains {}
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        miss "scan_in\[$index\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while {1} {
        set loads [loads_of $net]
        set next {}
        set reached_out 0
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set reached_out 1
                }
            } elseif {[[$load getInst] getName] eq "scan_out_gate_$index"} {
                # Output gate held by scan_en, which drives the port
                set gated [[[$load getInst] findITerm Y] getNet]
                if {$gated ne "NULL"} {
                    foreach port [$gated getBTerms] {
                        if {[$port getName] eq "scan_out\[$index\]"} {
                            set reached_out 1
                        }
                    }
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next [$load getInst]
            }
        }
        if {$reached_out && [llength $next] == 0} {
            break
        }
        if {[llength $next] != 1} {
            miss "chain $index branches or breaks after $length flip-flops"
            break
        }
        set flop [lindex $next 0]
        set name [$flop getName]
        if {![dict exists $scan_flops $name]} {
            miss "chain $index passes $name, which is no counted scan flip-flop"
            break
        }
        if {[dict get $scan_flops $name]} {
            miss "chain $index passes $name a second time"
            break
        }
        dict set scan_flops $name 1
        dict set clocks [root_port [[$flop findITerm CLK] getNet]] 1
        set last $name
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            miss "chain $index stops at $name"
            break
        }
    }
    set clock_list [dict keys $clocks]
    puts [format "chain %2d  %-10s %6d flip-flops" $index [join $clock_list ,] $length]
    if {[llength $clock_list] != 1} {
        miss "chain $index mixes clocks: $clock_list"
        continue
    }
    if {[string match $sync_first_pattern $last]} {
        miss "chain $index ends on the synchronizer first stage $last"
    }
    dict lappend clock_chains [lindex $clock_list 0] $length
}
dict for {clock count} $scan_chains {
    set found [expr {[dict exists $clock_chains $clock] ? [dict get $clock_chains $clock] : {}}]
    if {[llength $found] != $count} {
        miss "$clock has [llength $found] chains, not $count"
    } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
        miss "$clock chains are not balanced: $found"
    }
}
set unchained 0
dict for {name seen} $scan_flops {
    if {!$seen} { incr unchained }
}
if {$unchained} {
    miss "$unchained scan flip-flops are on no chain"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
    miss "the flow routes on $min_routing_layer to $max_routing_layer, not M2 to M7"
}
foreach name {M8 M9 V7 V8} {
    if {[$tech findLayer $name] ne "NULL"} {
        miss "the technology still has $name"
    }
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_level} {
                miss "[$net getName] has a shape on [$layer getName]"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: every floorplan and scan target met"
