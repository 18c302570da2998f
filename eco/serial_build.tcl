# ------------------------------------------------------------------------------
# serial_build.tcl -- CONTROL bit 1 from spare cells, metal only
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(ECO_OUT_DIR)
file mkdir $out_dir

load_stage_corners 10_finish
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join $stack_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

set start_instances [llength [$block getInsts]]

# The constraints are read on extracted wires, and the wires read again, as
# in the flow's timing stage.
proc time_routed {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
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

proc worst_slack {through side corner} {
    set path [find_timing_paths -through $through -path_delay $side -scenes $corner]
    if {$path eq ""} {
        return unconstrained
    }
    return [format %.1f [get_property $path slack]]
}

time_routed [file join $out_dir start.spef]

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------

# Instance names in the database escape their brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "[plain [$inst getName]]/$pin is not connected"
    }
    return [$term getNet]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# The net that a chain of buffers ends on is the same signal as its source,
# and the source is found by walking back through them.
proc source_net {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [pin_net [$driver getInst] A]
    }
}

proc signal_copies {net} {
    set copies [list $net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [is_buffer $inst]} {
            lappend copies {*}[signal_copies [pin_net $inst Y]]
        }
    }
    return $copies
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A tap takes the copy of a buffered signal with a pin nearest its load.
proc nearest_copy {net point} {
    set best ""
    set best_distance 0
    set copies [signal_copies $net]
    foreach copy $copies {
        # A port's own net keeps its port buffer as the only load.
        if {[llength [$copy getBTerms]] && [llength $copies] > 1} {
            continue
        }
        foreach term [$copy getITerms] {
            set d [distance [center [$term getInst]] $point]
            if {$best eq "" || $d < $best_distance} {
                set best $copy
                set best_distance $d
            }
        }
    }
    return $best
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getMaster] ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {$master ne $spare_tie} {
            regsub {_ASAP7_75t_\w+$} $master {} kind
            dict lappend spares $kind $inst
        }
    }
}

set used_spares {}
set touched_nets {}

# The nearest free spare of a kind to a point is taken off its tie. Its
# inputs are left open until they are wired.
proc take_spare {kind point function} {
    global spares used_spares touched_nets
    set best ""
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        if {[lsearch -exact $used_spares $inst] >= 0} {
            continue
        }
        set d [distance [center $inst] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "no free spare $kind"
    }
    lappend used_spares $best
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [string match spare_*_tie_net [$net getName]]} {
            $net setDoNotTouch 0
            lappend touched_nets $net
            $term disconnect
        }
    }
    lassign [center $best] x y
    puts [format "spare %-28s %-8s at %7.2f %7.2f um, %5.1f um from its tap, %s" \
        [$best getName] $kind [um $x] [um $y] [um $best_distance] $function]
    dict set ::spare_function $best $function
    return $best
}

proc wire_pin {inst pin net} {
    global touched_nets
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend touched_nets [$term getNet]
        $term disconnect
    }
    # The scan enable tree is kept from repair by dont_touch, which also
    # refuses a new pin.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $term connect $net
    $net setDoNotTouch $kept
    lappend touched_nets $net
}

proc new_net {name} {
    global touched_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend touched_nets $net
    return $net
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# The new register is written as control_arcache[0] is, by an AO32 of the
# kept value with the inverted write and reset, or the write data with the
# CONTROL write select. Its inputs are taken from that gate.
set arcache [find_instance {u_registers.control_arcache\[0\]$_SDFFE_PP0P_}]
set enable  [find_instance {u_registers.control_enable$_SDFF_PP1_}]
set arcache_next [driver_of [source_net [pin_net $arcache D]]]
set arcache_gate [$arcache_next getInst]
if {![string match AO32x* [[$arcache_gate getMaster] getName]]} {
    error "control_arcache\[0\] is not written by an AO32 but by [[$arcache_gate getMaster] getName]"
}

# B1/B2 carry the write data and the select, A1 to A3 the kept value and
# the two inverted terms, in any order that repair left them.
set hwdata_4 [[$block findBTerm {ahb_hwdata[4]}] getNet]
set write_select ""
foreach pin {B1 B2} other {B2 B1} {
    if {[source_net [pin_net $arcache_gate $pin]] eq $hwdata_4} {
        set write_select [pin_net $arcache_gate $other]
    }
}
set kept_terms {}
foreach pin {A1 A2 A3} {
    set net [pin_net $arcache_gate $pin]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]
        && [source_net [pin_net [$driver getInst] A]] eq [pin_net $arcache QN]} {
        continue
    }
    lappend kept_terms $net
}
if {$write_select eq "" || [llength $kept_terms] != 2} {
    error "the inputs of the control_arcache\[0\] gate were not recognised"
}
puts "tap write select [$write_select getName], kept terms [lmap net $kept_terms {$net getName}]"

set hwdata_1 [[$block findBTerm {ahb_hwdata[1]}] getNet]

# Register names follow the patched synthesis, so that equivalence pairs the
# new register with its RTL name.
set register_name ""
set names [open $::env(ECO_REGISTER_NAMES)]
while {[gets $names line] >= 0} {
    if {[regexp {\\(u_registers\.control_serial_build\$\S+)} $line -> found]} {
        set register_name $found
    }
}
close $names
if {$register_name eq ""} {
    error "the patched synthesis has no u_registers.control_serial_build"
}

# ------------------------------------------------------------------------------
# Register
# ------------------------------------------------------------------------------

global_route -start_incremental

set enable_point [center $enable]
set register [take_spare SDFHx1 $enable_point "register $register_name"]
set spare_name [$register getName]
if {![$register rename $register_name]} {
    error "cannot rename $spare_name to $register_name"
}
puts "register: $spare_name renamed $register_name"

set serial_n [new_net eco_serial_build_n]
[$register findITerm QN] connect $serial_n
wire_pin $register CLK [pin_net $enable CLK]
wire_pin $register SE  [pin_net $enable SE]

set register_point [center $register]
set value_inverter [take_spare INVx1 $register_point "serial_build, true polarity"]
set serial [new_net eco_serial_build]
wire_pin $value_inverter A $serial_n
wire_pin $value_inverter Y $serial

# The weak spare register drives only cells beside it, and buffers take the
# bit to the materializer and the scan chain.
set serial_driver [take_spare BUFx4 $register_point "serial_build to the materializer"]
set serial_far [new_net eco_serial_build_far]
wire_pin $serial_driver A $serial
wire_pin $serial_driver Y $serial_far

set next_gate [take_spare AO32x1 [centroid [list $register_point [center $arcache_gate]]] "serial_build next state"]
set next_net [new_net eco_serial_build_next]
wire_pin $next_gate A1 [lindex $kept_terms 0]
wire_pin $next_gate A2 [lindex $kept_terms 1]
wire_pin $next_gate A3 $serial
wire_pin $next_gate B1 [nearest_copy $hwdata_1 [center $next_gate]]
wire_pin $next_gate B2 $write_select
wire_pin $next_gate Y  $next_net
wire_pin $register D $next_net

# ------------------------------------------------------------------------------
# Read data of CONTROL bit 1
# ------------------------------------------------------------------------------

# ahb_hrdata[1] = read data | (word 1 in the map & serial_build)
set map_net [$block findNet [exec python3 [file join [file dirname [info script]] read_select.py] \
    [file join $flow_dir final.v]]]
set word {}
foreach bit {0 1 2 3} {
    lappend word [pin_net [find_instance "u_registers.data_word\\\[$bit\\\]\$_DFFE_PP_"] QN]
}
set read_gate [[driver_of [source_net [[$block findBTerm {ahb_hrdata[1]}] getNet]]] getInst]
if {![string match OR2x* [[$read_gate getMaster] getName]]} {
    error "ahb_hrdata\[1\] is driven by [[$read_gate getMaster] getName], not by an OR2"
}
# The term joins the OR input with more setup slack.
set read_pin A
foreach pin {A B} {
    set slack($pin) [worst_slack [get_pins [plain [$read_gate getName]]/$pin] max slow]
    puts "read data into [plain [$read_gate getName]]/$pin: setup slack $slack($pin) ps at SS"
}
if {$slack(B) > $slack(A)} {
    set read_pin B
}
set read_net [pin_net $read_gate $read_pin]
puts "tap read map [$map_net getName], read data [$read_net getName] into [plain [$read_gate getName]]/$read_pin"

set read_point [center $read_gate]
set word_low  [take_spare NOR2x1 $read_point "word bit 0 and serial_build"]
set word_high [take_spare AND3x1 $read_point "word bits 3:1 zero"]
set word_map  [take_spare AND2x2 $read_point "word 1 in the map"]
set read_or   [take_spare AO21x1 $read_point "CONTROL bit 1 read data"]

# QN of a data_word flip-flop is the inverted address bit.
set low_net [new_net eco_read_word_low]
wire_pin $word_low A [nearest_copy [lindex $word 0] [center $word_low]]
wire_pin $word_low B $serial_n
wire_pin $word_low Y $low_net

set high_net [new_net eco_read_word_high]
wire_pin $word_high A [nearest_copy [lindex $word 1] [center $word_high]]
wire_pin $word_high B [nearest_copy [lindex $word 2] [center $word_high]]
wire_pin $word_high C [nearest_copy [lindex $word 3] [center $word_high]]
wire_pin $word_high Y $high_net

set map_select [new_net eco_read_control]
wire_pin $word_map A [nearest_copy $map_net [center $word_map]]
wire_pin $word_map B $low_net
wire_pin $word_map Y $map_select

# The term joins one input of the last OR gate, which keeps its drive of
# the port buffer.
set read_out [new_net eco_read_data_1]
wire_pin $read_or A1 $high_net
wire_pin $read_or A2 $map_select
wire_pin $read_or B  $read_net
wire_pin $read_gate $read_pin $read_out
wire_pin $read_or Y  $read_out

# ------------------------------------------------------------------------------
# Start wait in the materializer
# ------------------------------------------------------------------------------

# fresh_n | (serial_build & busy) replaces status_fresh's QN at its functional
# loads, so that the head reads as not settled while a launch is built.
set fresh  [find_instance {u_materializer.status_fresh$_SDFF_PP0_}]
set busy_0 [find_instance {u_materializer.build_busy\[0\]$_SDFFE_PP0P_}]
set busy_1 [find_instance {u_materializer.build_busy\[1\]$_SDFFE_PP0P_}]
set fresh_n [pin_net $fresh QN]

set fresh_loads {}
foreach term [$fresh_n getITerms] {
    if {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI"} {
        lappend fresh_loads $term
    }
}
if {![llength $fresh_loads]} {
    error "status_fresh has no functional load"
}

set busy_gate [take_spare NAND2x1 [centroid [list [center $busy_0] [center $busy_1]]] "build busy"]
set busy_net [new_net eco_build_busy]
wire_pin $busy_gate A [pin_net $busy_0 QN]
wire_pin $busy_gate B [pin_net $busy_1 QN]
wire_pin $busy_gate Y $busy_net

set load_point [center [[lindex $fresh_loads 0] getInst]]
set wait_gate [take_spare AO21x1 $load_point "serial wait"]
set fresh_out [new_net eco_status_fresh_n]
foreach term $fresh_loads {
    wire_pin [$term getInst] [[$term getMTerm] getName] $fresh_out
}
lappend touched_nets $fresh_n
wire_pin $wait_gate A1 $serial_far
wire_pin $wait_gate A2 $busy_net
wire_pin $wait_gate B  $fresh_n
wire_pin $wait_gate Y  $fresh_out

# ------------------------------------------------------------------------------
# Scan chain
# ------------------------------------------------------------------------------

# The chains are traced from their scan inputs through the SI pins and any
# buffer or inverter between. The register joins the shortest clk_fab chain
# ahead of the member nearest to it.
proc next_on_chain {net} {
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$pin eq "SI"} {
            return [list $inst $term]
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set found [next_on_chain [pin_net $inst Y]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set chain_file [open [file join $flow_dir scan_chains.txt]]
gets $chain_file header
set chains {}
while {[gets $chain_file line] >= 0} {
    lassign $line index clock length first last
    dict set chains $index [list $clock $length $first $last]
}
close $chain_file

set shortest ""
dict for {index chain} $chains {
    lassign $chain clock length
    if {$clock eq "clk_fab" && ($shortest eq "" || $length < [lindex [dict get $chains $shortest] 1])} {
        set shortest $index
    }
}
set candidates {}
dict for {index chain} $chains {
    lassign $chain clock length
    if {$clock eq "clk_fab" && $length == [lindex [dict get $chains $shortest] 1]} {
        lappend candidates $index
    }
}

# ECO_STITCH_CHAIN names the chain instead, for the self-test of the
# balance check.
if {[info exists ::env(ECO_STITCH_CHAIN)]} {
    set candidates [list $::env(ECO_STITCH_CHAIN)]
}

set best ""
foreach index $candidates {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set count 0
    while {1} {
        set step [next_on_chain $net]
        if {$step eq ""} {
            break
        }
        lassign $step inst term
        incr count
        set d [distance [center $inst] $register_point]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $index $inst $term $count]
        }
        set net [pin_net $inst QN]
    }
    if {$count != [lindex [dict get $chains $index] 1]} {
        error "chain $index traced to $count flip-flops, the report gives [lindex [dict get $chains $index] 1]"
    }
}
lassign $best chain_distance chain_index successor successor_si position
set successor_net [$successor_si getNet]
wire_pin $register SI $successor_net
set scan_driver [take_spare BUFx4 $register_point "scan out of the register"]
set scan_net [new_net eco_serial_build_scan]
wire_pin $scan_driver A $serial_n
wire_pin $scan_driver Y $scan_net
wire_pin $successor SI $scan_net
puts [format "chain %d: register stitched ahead of %s, flip-flop %d of %d, %.1f um away" \
    $chain_index [plain [$successor getName]] $position [lindex [dict get $chains $chain_index] 1] [um $chain_distance]]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [llength $touched_nets]"
global_route -end_incremental

detailed_route \
    -output_drc           [file join $out_dir eco_drc.rpt] \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1

foreach inst $used_spares {
    if {[dict get $spare_function $inst] ne "register $register_name"} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
        $net setDoNotTouch 1
    }
}

check_antennas
set end_instances [llength [$block getInsts]]
if {$end_instances != $start_instances} {
    error "instances $start_instances before, $end_instances after"
}

# ------------------------------------------------------------------------------
# Timing of the new paths
# ------------------------------------------------------------------------------

# Both grades, on the same extracted wires
set grade_sdcs [list $sdc_func]
foreach sdc [glob [file join $script_dir .. constraints skipjack_kle*_func.sdc]] {
    if {[file normalize $sdc] ne [file normalize $sdc_func]} {
        lappend grade_sdcs $sdc
    }
}
foreach sdc $grade_sdcs {
    set ::sdc_func $sdc
    time_routed [file join $out_dir eco.spef]
    puts "--- new paths with [file tail $sdc]"
    set ends [list $register_name/D $register_name/SI [plain [$successor getName]]/SI]
    foreach term $fresh_loads {
        lappend ends [plain [[$term getInst] getName]]/[[$term getMTerm] getName]
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            foreach end [concat $ends [list ahb_hrdata\[1\]]] {
                if {[string match ahb_* $end]} {
                    set through [get_ports $end]
                } else {
                    set through [get_pins $end]
                }
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                puts [format "%-5s %-5s %9s ps through %s" $check $corner [worst_slack $through $side $corner] $end]
            }
        }
    }
    report_corners "eco, [file tail $sdc]"
}

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

# The clk_fab chains must stay balanced within one flip-flop.
set fab_lengths {}
dict for {index chain} $chains {
    lassign $chain clock length
    if {$clock eq "clk_fab"} {
        lappend fab_lengths [expr {$index == $chain_index ? $length + 1 : $length}]
    }
}
set fab_lengths [lsort -integer $fab_lengths]
if {[lindex $fab_lengths end] - [lindex $fab_lengths 0] > 1} {
    error "clk_fab chains unbalanced after the ECO: $fab_lengths"
}
puts "chain lengths on clk_fab: [lindex $fab_lengths 0] to [lindex $fab_lengths end]"

set chain_out [open [file join $out_dir scan_chains.txt] w]
puts $chain_out $header
dict for {index chain} $chains {
    lassign $chain clock length first last
    if {$index == $chain_index} {
        incr length
        if {$position == 1} {
            set first [string map {[ \\[ ] \\]} $register_name]
        }
    }
    puts $chain_out [format "%-6s %-8s %7d  %-50s %s" $index $clock $length $first $last]
}
close $chain_out

set usage [open [file join $out_dir spare_usage.txt] w]
puts $usage [format "%-28s %-44s %-8s %8s %8s  %s" spare now kind x_um y_um function]
foreach inst $used_spares {
    lassign [center $inst] x y
    regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
    set before [expr {$inst eq $register ? $spare_name : [$inst getName]}]
    puts $usage [format "%-28s %-44s %-8s %8.2f %8.2f  %s" $before [plain [$inst getName]] $kind [um $x] [um $y] \
        [dict get $spare_function $inst]]
}
close $usage
puts "spares used: [llength $used_spares], list in [file join $out_dir spare_usage.txt]"

# Spares still on their ties, by cluster and kind, for the next change
set left {}
set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_} $name -> cluster] || [[$inst getMaster] getName] eq $spare_tie} {
        continue
    }
    set tied 1
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ([$term getNet] eq "NULL" || ![string match spare_*_tie_net [[$term getNet] getName]])} {
            set tied 0
        }
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set tied 0
        }
    }
    if {$tied} {
        regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} kind
        dict incr left "$cluster $kind"
        dict set kinds $kind 1
    }
}
set kinds [lsort [dict keys $kinds]]
set report [open [file join $out_dir spare_left.txt] w]
puts $report [format "%-9s %s" cluster [join [lmap kind $kinds {format %8s $kind}] ""]]
set total 0
foreach cluster [lsort -unique [lmap key [dict keys $left] {lindex $key 0}]] {
    set row [format "%-9s" $cluster]
    foreach kind $kinds {
        set count [expr {[dict exists $left "$cluster $kind"] ? [dict get $left "$cluster $kind"] : 0}]
        append row [format %8d $count]
        incr total $count
    }
    puts $report $row
}
close $report
puts "spares left on their ties: $total, list in [file join $out_dir spare_left.txt]"

write_db  [file join $out_dir final.odb]
write_def [file join $out_dir final.def]
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $out_dir final.v]
puts "saved eco"
