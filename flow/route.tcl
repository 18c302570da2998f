# ------------------------------------------------------------------------------
# route.tcl -- global route, repair, detailed route on M2 to M7
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage_corners 7_cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source [file join $stack_dir setRC.tcl]
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Every wire into a macro pin runs on M4 or M6 to the pin edge. At the full
# cut those edges were one track short beside the ring, staging and slot pins.
foreach layer $pin_layers_horizontal {
    set_global_routing_layer_adjustment $layer $pin_layer_adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set congestion_file [file join $flow_dir 8_1_congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion_file

# Every gcell edge over its derated capacity is listed with its box. The
# gcells that straddle a macro pin edge may take one track over the derated
# capacity, which is still inside the real one. Detailed routing starts only
# when no edge is over by more.
proc read_congestion {file_name} {
    set edges 0
    set listed {}
    set handle [open $file_name]
    while {[gets $handle line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            if {$usage - $capacity > $::overflow_allowed} {
                incr edges
            }
        } elseif {[regexp {bbox = (.*) on} $line -> box] && [llength $listed] < 10} {
            lappend listed "$box ($usage of $capacity)"
        }
    }
    close $handle
    return [list $edges $listed]
}

lassign [read_congestion $congestion_file] overflow_edges listed_edges
puts "gcell edges over the derated capacity by more than $overflow_allowed: $overflow_edges"
foreach edge $listed_edges {
    puts "  $edge"
}

estimate_parasitics -global_routing
report_corners global_route
save_stage 8_1_global_route

if {$overflow_edges} {
    error "global route leaves $overflow_edges gcell edges over capacity"
}

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin_route
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_file

lassign [read_congestion $congestion_file] overflow_edges listed_edges
puts "gcell edges over the derated capacity by more than $overflow_allowed after repair: $overflow_edges"
if {$overflow_edges} {
    error "repair leaves $overflow_edges gcell edges over capacity"
}

estimate_parasitics -global_routing
report_corners global_route_repair
save_stage 8_2_global_route_repair

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The technology LEF of the kit states no antenna rules, so this check is
# expected to find nothing. It runs so that a changed LEF is noticed.
check_antennas

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc           [file join $flow_dir 8_3_route_drc.rpt] \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -verbose              1

check_antennas
check_spare_cells
save_stage 8_route
