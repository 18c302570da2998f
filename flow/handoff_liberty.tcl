# ------------------------------------------------------------------------------
# handoff_liberty.tcl -- timing model of the block at one corner
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set mode        $::env(HANDOFF_MODE)

set libraries [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db [file join $flow_dir final.odb]
set_thread_count $threads

# The model is written from the signed-off constraints less their driving
# cells, so that no driver of the block's own can count into its arcs. The
# chip adds its own drivers at the ports.
set signed_off [open [file join $script_dir .. constraints ${design_name}_$mode.sdc]]
set views_sdc [file join $handoff_dir ${design_name}_${mode}_views.sdc]
set handle [open $views_sdc w]
foreach line [split [read -nonewline $signed_off] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $handle $line
    }
}
close $handle
close $signed_off

# Constraints after the parasitics, then the parasitics again, as in the ECO
# stage, so that the port delays take the routed clock arrival.
set spef [file join $handoff_dir $corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
read_spef $spef

set model [file join $handoff_dir ${design_name}_${mode}_$corner.lib]
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $model
puts "wrote $model"
