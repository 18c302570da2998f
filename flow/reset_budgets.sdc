# ------------------------------------------------------------------------------
# reset_budgets.sdc -- reset-to-output budgets of the 800 MHz grade
# ------------------------------------------------------------------------------

# The reset pins' maximum delay of 1,000 ps is the same in both grades, but
# the 800 MHz grade's output delays are longer, so a path from a reset pin to
# an output has less room there than in the 1.0 GHz constraints that the flow
# times. Each limit below is 1,000 ps less the difference of the two grades'
# output delays, which gives such a path the 800 MHz grade's room.
set reset_pins [get_ports {rst_fab_n rst_se_n}]

# packet stream, AXI read data and the clk_fab scan outputs: 500 against 400 ps
set_max_delay 900 -ignore_clock_latency -from $reset_pins \
    -to [get_ports {pkt_ready axi_rready scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                    scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

# AXI read address: 550 against 440 ps
set_max_delay 890 -ignore_clock_latency -from $reset_pins \
    -to [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*]
                    axi_arburst[*] axi_arcache[*] axi_arprot[*]}]

# AHB-Lite: 680 against 544 ps
set_max_delay 864 -ignore_clock_latency -from $reset_pins \
    -to [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
