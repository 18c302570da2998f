# ------------------------------------------------------------------------------
# handoff_liberty.tcl -- timing model of the block at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)
set work_dir    [file join $handoff_dir models]
set model       [file join $work_dir ${design_name}_${mode}_$corner]
file mkdir $work_dir

set libraries [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db [file join $flow_dir final.odb]
set_thread_count $threads

# The model is written from the signed-off constraints less their driving
# cells, so that no driver of the block's own can count into its arcs. The
# chip adds its own drivers at the ports. Constraints after the parasitics,
# then the parasitics again, as in the ECO stage, so that the port delays take
# the routed clock arrival.
set spef [file join $handoff_dir $corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join $handoff_dir ${design_name}_${mode}_views.sdc]
set_propagated_clock [all_clocks]
read_spef $spef

# ==============================================================================
# Reference registers, clock arrivals and reset pins
# ==============================================================================

set session [open $model.session w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    with_output_to_variable arrival [list report_arrival -digits 4 $reference]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
        error "no rising arrival of $name at [get_full_name $reference]"
    }
    puts $session [format "reference %s %.4f %s %s %s" \
        $name [mean_clock_arrival $name] $early $late [get_full_name $reference]]
}

# Latest early arrival of each clock at a register clock pin
foreach clock [all_clocks] {
    set latest 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set latest [expr {max($latest, [get_property $pin arrival_min_rise])}]
    }
    puts $session [format "latest_early %s %.4f" [get_name $clock] $latest]
}

# Clock reconvergence pessimism between each output's launching register and
# the reference register, on the worst path of each check
foreach port [all_outputs] {
    foreach check {max min} {
        with_output_to_variable text [list report_checks -from [all_clocks] -to $port -path_delay $check -digits 4]
        if {[string first Startpoint $text] < 0} {
            continue
        }
        if {![regexp {\(output port clocked by (\S+)\)} $text -> clock]
            || ![regexp {(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> pessimism]} {
            error "no clock or reconvergence pessimism in the $check path to [get_full_name $port]"
        }
        puts $session [format "reconvergence %s %s %s %.4f" [get_full_name $port] $check $clock [expr {abs($pessimism)}]]
    }
}

# Inputs whose paths start without a clock, under a maximum delay alone, and
# the latest arrival of each edge at the outputs that they reach
foreach port [all_inputs -no_clocks] {
    set unclocked 0
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1] {
        if {[get_property $path startpoint_clock] eq ""} {
            set unclocked 1
        }
    }
    if {!$unclocked} {
        continue
    }
    set name [get_full_name $port]
    puts $session "reset $name"
    foreach output [all_outputs] {
        foreach edge {rise fall} {
            foreach path [find_timing_paths -from $port -${edge}_to $output -path_delay max] {
                puts $session [format "reset_arrival %s %s %s %.4f" $name [get_full_name $output] $edge [get_property $path arrival]]
            }
        }
    }
}
close $session

write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $model.written
puts "wrote $model.written"
