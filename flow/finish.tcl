# ------------------------------------------------------------------------------
# finish.tcl -- fill, final checks and hand-off files
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage 9_eco
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

set antenna_count [check_antennas]
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced || $antenna_count} {
    error "$unplaced unplaced instances, $antenna_count antenna violations"
}

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------

save_stage 10_finish
write_db  [file join $flow_dir final.odb]
write_def [file join $flow_dir final.def]
write_verilog -remove_cells [concat $filler_masters $tap_master] [file join $flow_dir final.v]
