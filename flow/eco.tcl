# ------------------------------------------------------------------------------
# eco.tcl -- timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners 8_route
set reset_budgets [file join [file dirname [info script]] reset_budgets.sdc]
set ::clock_tree_built 1
source [file join $stack_dir setRC.tcl]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

# The port delays take the mean clock arrival of the timing that is loaded,
# and a load set after the parasitics is timed wrongly until they are read
# again. So the constraints are read on extracted wires, and the wires again.
proc time_routed {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    read_sdc $::sdc_func
    read_sdc $::reset_budgets
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Hold is repaired to a margin, because sign-off extracts the wires anew and
# read a few ps less at single ends than this session.
proc failing_ends {} {
    set count 0
    foreach corner {slow fast} {
        foreach {side slack} [list max 0.0 min $::eco_hold_margin] {
            incr count [llength [find_timing_paths -path_delay $side -scenes $corner \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack]]
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Setup repair removes buffers and inverters that sit between a port and the
# logic, and every port that switches must meet one first. An input with any
# other cell on its net gets a buffer in front of all of its loads.
proc is_buffer {term} {
    return [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]
}

set port_buffers 0
global_route -start_incremental
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set buffered 1
    if {[$bterm getIoType] eq "INPUT"} {
        foreach term [$net getITerms] {
            if {![is_buffer $term]} {
                set buffered 0
            }
        }
    } else {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![is_buffer $driver]} {
            set buffered 0
        }
    }
    if {$buffered || ![llength [$net getITerms]]} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
        -location [list [um $x] [expr {[um $y] + $port_buffer_offset}]] \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
detailed_placement
check_placement
global_route -end_incremental
puts "port buffers added: $port_buffers"
if {$port_buffers} {
    detailed_route \
        -output_drc           [file join $flow_dir 9_eco_drc.rpt] \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -verbose              1
}

# ------------------------------------------------------------------------------
# Clock trees on the routed wires
# ------------------------------------------------------------------------------

# Evened out on placement estimates, the clk_fab register spread still came
# to 50.4 ps at SS against its target of 50 ps once routed, so the trees are
# evened out once more on the extracted wires before the repair rounds. The
# step needs the constraints loaded: without them it stopped with an
# internal error.
time_routed [file join $flow_dir 9_eco_start.spef]
even_clock_trees $clock_even_skew $extraction_rules
time_routed [file join $flow_dir 9_eco_start.spef]
report_corners routed

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# Each round sizes and buffers on extracted wires, places only the new and
# changed cells, and routes again what the edits touched.
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set failing [failing_ends]
    puts "eco round $round: $failing ends under their margin"
    if {!$failing} {
        break
    }

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    # Only ends under the margin are padded here, so the round stays small.
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_repair_options]
    set_dont_use $hold_cells
    detailed_placement
    check_placement
    global_route -end_incremental

    detailed_route \
        -output_drc           [file join $flow_dir 9_eco_drc.rpt] \
        -bottom_routing_layer $min_routing_layer \
        -top_routing_layer    $max_routing_layer \
        -verbose              1

    time_routed [file join $flow_dir 9_eco_round_$round.spef]
    report_corners "eco round $round"
}

set paths_file [file join $flow_dir 9_eco_worst_paths.rpt]
file delete $paths_file
foreach {corner side} {slow max fast min slow min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 3 \
        -fields {slew capacitance fanout} -digits 1 >> $paths_file
}

check_spare_cells
save_stage 9_eco
