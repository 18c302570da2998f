# ------------------------------------------------------------------------------
# skipjack_kle_eco.toml -- sign-off of release 1.1, the HELD_SLOTS ECO
# ------------------------------------------------------------------------------

include = ["signoff/skipjack_kle.limits.toml", "signoff/skipjack_kle.common.toml", "flow/power_sources.toml"]
design  = "eco/design.json"

[vars]
layout = "build"

# The equivalence check compares the routed 1.1 netlist with the synthesis of
# the patched RTL, whose registers carry the names of release 1.0.
[files]
synth = "build/eco/synth/skipjack_kle.named.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ==============================================================================
# Frozen release 1.0 layout
# ==============================================================================

# Filler is not counted by the check, so the release's final layout is the
# start as it stands.
[frozen]
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = """The ECO adds the HELD_SLOTS logic to the routed release 1.0 layout, so every \
release cell, port and pin must stay where it is. netlist and logic are left out because \
the change adds cells and moves the read data of bits 8:0 and nine scan links onto them. \
clock_tree is left out because the new flip-flops join existing clk_fab leaf nets. \
base_layers is left out because the block has no spare cells, so the new cells are placed \
on the base layers."""

# ==============================================================================
# Goals on the frozen figures
# ==============================================================================

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# 271 cells come from the synthesis of the added logic, and the bound leaves
# room for hold buffers on the new paths.
[[goal]]
figure = "cells_added"
max    = 320
