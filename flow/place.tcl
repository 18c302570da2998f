# ------------------------------------------------------------------------------
# place.tcl -- timing-driven placement and setup repair at SS
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_2_scan_stitch
read_sdc $sdc_func
source [file join $stack_dir setRC.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_dont_use $dont_use

proc report_stage {name} {
    puts "--- $name"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    foreach clock {clk_fab clk_se} {
        set ends [find_timing_paths -path_delay max -path_group $clock \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        set worst 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            set total [expr {$total + $slack}]
            set worst [expr {min($worst, $slack)}]
        }
        set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
        set best [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts [format "%-8s worst slack %8s ps, TNS %10.1f ps, %6d failing ends" \
            $clock $best $total [llength $ends]]
    }
    report_design_area
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {_ASAP7_75t_(L|SL)$} $master -> tag]} {
            incr cells
            if {$tag eq "SL"} { incr slvt }
        }
    }
    puts [format "SLVT cells %d of %d (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / max(1, $cells)}]]
}

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# Spare cells join once the logic is placed, and detailed placement legalizes
# them with it.
source [file join [file dirname [info script]] spare_cells.tcl]
estimate_parasitics -placement
report_stage global_placement
save_stage 6_1_global_place

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------

repair_design
repair_scan_enable
estimate_parasitics -placement
report_stage repair_design
save_stage 6_2_repair_design

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
check_placement
estimate_parasitics -placement
report_stage detailed_placement
save_stage 6_3_detail_place

# ------------------------------------------------------------------------------
# Setup repair at the slow corner
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage repair_timing

set paths_file [file join $flow_dir 6_4_worst_paths.rpt]
file delete $paths_file
foreach clock {clk_fab clk_se} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 \
        -fields {slew capacitance fanout} -digits 1 >> $paths_file
}

global_route -allow_congestion -congestion_report_file [file join $flow_dir 6_4_congestion.rpt]
check_spare_cells
save_stage 6_4_repair_timing
