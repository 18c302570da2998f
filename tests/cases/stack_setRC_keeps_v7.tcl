# ------------------------------------------------------------------------------
# stack_setRC_keeps_v7.tcl -- bad case: a derived RC file keeps V7
# ------------------------------------------------------------------------------

# The stack check must fail on this file against the kit's setRC.tcl: it
# names V7, and its lines are not the kit's.
set_layer_rc -via V7 -resistance 1.0
set_layer_rc -layer M7 -resistance 1.0 -capacitance 1.0
