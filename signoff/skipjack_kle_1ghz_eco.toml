# ------------------------------------------------------------------------------
# skipjack_kle_1ghz_eco.toml -- sign-off of release 3.1, 1.0 GHz grade
# ------------------------------------------------------------------------------

include = ["signoff/skipjack_kle_1ghz.limits.toml", "signoff/skipjack_kle.common.toml", "flow/power_sources.toml"]
design  = "eco/design_1ghz.json"

# The common settings find the stack in the layout's build folder.
[vars]
layout = "build"

[[mode]]
name = "func"
sdc  = ["constraints/skipjack_kle_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/skipjack_kle_shift.sdc"]

# The equivalence check compares the 3.1 layout with the synthesis of the
# patched RTL, whose registers carry the names of release 3.0.
[files]
synth = "build/eco/synth/skipjack_kle.named.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ==============================================================================
# Frozen release 3.0 layout
# ==============================================================================

[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = """Release 3.1 is a metal-only change of the routed release 3.0 layout, built \
from 13 of its spare cells, so every cell, its place and the fill stay as they are, and so do \
the pins and the outline. netlist and logic are left out because the spares are wired into the \
logic, and clock_tree because the spare flip-flop joins a clk_fab leaf net."""

# ==============================================================================
# Goals on the frozen figures
# ==============================================================================

# The spare flip-flop spare_12_SDFHx1_0 takes the synthesized name of its
# register, which changes no mask. The figures count cells by name, so the
# rename reads as one cell removed and one added, while base_layers, which
# compares the cells by kind and place, passes. No other cell may differ.
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
