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
# Macro clock buffers
# ------------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them far
# from the registers around them. A buffer beside each macro clock pin makes
# the macro a branch of the register tree, balanced with the registers.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found x y
    set name [$inst getName]
    insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [um $x] [um $y]] -buffer_name macro_clock -net_name macro_clock
    puts [format "%-45s clock buffer at %7.2f %7.2f" $name [um $x] [um $y]]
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
    {*}[tree_limit_options $clock_max_skew $clock_max_slew]

# ------------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------------

# The port delays follow the mean clock arrival at the registers once the tree
# is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners clock_tree_synthesis

# ------------------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------------------

repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_cts
estimate_parasitics -placement
# Hold repair may use the delay cells. They cut the hold cells on the scan
# links and input ports by a tenth against BUFx2 alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_corners repair_timing

save_stage 7_cts
