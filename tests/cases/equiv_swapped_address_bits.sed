# ------------------------------------------------------------------------------
# equiv_swapped_address_bits.sed -- netlist fault for the equivalence check
# ------------------------------------------------------------------------------
# Swaps the drivers of axi_araddr[6] and axi_araddr[7], so the check must fail.
s/axi_araddr\[6\]/SWAPPED_BIT/g
s/axi_araddr\[7\]/axi_araddr[6]/g
s/SWAPPED_BIT/axi_araddr[7]/g
