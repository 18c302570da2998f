# ------------------------------------------------------------------------------
# handoff_views.tcl -- abstract, netlists and parasitics of the routed block
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

load_libraries
read_db [file join $flow_dir final.odb]
set_thread_count $threads

# ==============================================================================
# Abstract
# ==============================================================================

# Every layer from M1 to M7 is blocked over the whole die. The block is
# routed densely on all of them, and the chip routes around it.
write_abstract_lef -bloat_occupied_layers [file join $handoff_dir $design_name.lef]

# ==============================================================================
# Netlists
# ==============================================================================

set physical_only [concat $filler_masters $tap_master]
write_verilog -remove_cells $physical_only [file join $handoff_dir $design_name.v]
write_verilog -include_pwr_gnd -remove_cells $physical_only [file join $handoff_dir ${design_name}_pwr.v]

# ==============================================================================
# Parasitics
# ==============================================================================

# The kit's rules hold one process model, so the three corners share one
# extraction and differ only in their Liberty.
source [file join $stack_dir setRC.tcl]
extract_parasitics -ext_model_file $extraction_rules
set spef [file join $handoff_dir SS.spef]
write_spef $spef
foreach corner {TT FF} {
    file copy -force $spef [file join $handoff_dir $corner.spef]
}
puts "handoff views written to $handoff_dir"
