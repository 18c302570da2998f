# ------------------------------------------------------------------------------
# skipjack_kle_1ghz_func.sdc -- functional mode, 1.0 GHz grade of clk_fab
# ------------------------------------------------------------------------------
# Times in ps, loads in fF.

# ==============================================================================
# Clocks
# ==============================================================================

# clk_fab
create_clock -name clk_fab -period 1000 [get_ports clk_fab]
set_clock_uncertainty -setup 38 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks clk_fab]

# clk_se
create_clock -name clk_se  -period 1000 [get_ports clk_se]
set_clock_uncertainty -setup 30 [get_clocks clk_se]
set_clock_uncertainty -hold  10 [get_clocks clk_se]

# ==============================================================================
# Mode
# ==============================================================================

# Functional mode holds scan shift off, so the scan muxes and clock gate test
# enables select the functional path.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path, so their bypass
# muxes select the synchronized reset.
set_case_analysis 0 [get_ports test_mode]

# ==============================================================================
# Environment
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate in place
# of the 5% that the standard cells get.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ==============================================================================
# Interfaces
# ==============================================================================

# Port delays count from the mean clock arrival at the registers once the
# clock tree is built, and from the clock port before that.
source /opt/signoff/sdc.tcl
set fab [at_mean_arrival clk_fab]
set se  [at_mean_arrival clk_se]

# packet stream, clk_fab
set packet_in  [get_ports {pkt_valid pkt_data[*] pkt_last}]
set packet_out [get_ports pkt_ready]
set_input_delay  {*}$fab -max 400 $packet_in
set_input_delay  {*}$fab -min   0 $packet_in
set_output_delay {*}$fab -max 400 $packet_out
set_output_delay {*}$fab -min   0 $packet_out

# AXI read address, clk_fab
set axi_ar_in  [get_ports axi_arready]
set axi_ar_out [get_ports {axi_arvalid axi_araddr[*] axi_arid[*] axi_arlen[*] axi_arsize[*]
                           axi_arburst[*] axi_arcache[*] axi_arprot[*]}]
set_input_delay  {*}$fab -max 440 $axi_ar_in
set_input_delay  {*}$fab -min   0 $axi_ar_in
set_output_delay {*}$fab -max 440 $axi_ar_out
set_output_delay {*}$fab -min   0 $axi_ar_out

# AXI read data, clk_fab
set axi_r_in  [get_ports {axi_rvalid axi_rdata[*] axi_rid[*] axi_rresp[*] axi_rlast}]
set axi_r_out [get_ports axi_rready]
set_input_delay  {*}$fab -max 400 $axi_r_in
set_input_delay  {*}$fab -min   0 $axi_r_in
set_output_delay {*}$fab -max 400 $axi_r_out
set_output_delay {*}$fab -min   0 $axi_r_out

# dispatch, clk_se
set dispatch_in  [get_ports disp_ready]
set dispatch_out [get_ports {disp_valid disp_data[*] disp_last}]
set_input_delay  {*}$se -max 450 $dispatch_in
set_input_delay  {*}$se -min   0 $dispatch_in
set_output_delay {*}$se -max 450 $dispatch_out
set_output_delay {*}$se -min   0 $dispatch_out

# completion, clk_se
set completion_in  [get_ports {cmpl_valid cmpl_data[*]}]
set completion_out [get_ports cmpl_ready]
set_input_delay  {*}$se -max 400 $completion_in
set_input_delay  {*}$se -min   0 $completion_in
set_output_delay {*}$se -max 400 $completion_out
set_output_delay {*}$se -min   0 $completion_out

# AHB-Lite, clk_fab
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                        ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab -max 544 $ahb_in
set_input_delay  {*}$fab -min   0 $ahb_in
set_output_delay {*}$fab -max 544 $ahb_out
set_output_delay {*}$fab -min   0 $ahb_out

# test controls, held by case analysis above
set test_in [get_ports {scan_en test_mode}]
set_input_delay  {*}$fab -max 400 $test_in
set_input_delay  {*}$fab -min   0 $test_in
set_input_delay  {*}$se  -max 400 $test_in -add_delay
set_input_delay  {*}$se  -min   0 $test_in -add_delay

# Scan chains 0 to 13 are clocked by clk_fab and chains 14 and 15 by clk_se.
# The stitching must keep that order, because each chain's ports are timed
# against its own clock.
set scan_fab_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                             scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                             scan_in[12] scan_in[13]}]
set scan_fab_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13]}]
set scan_se_in   [get_ports {scan_in[14] scan_in[15]}]
set scan_se_out  [get_ports {scan_out[14] scan_out[15]}]
set_input_delay  {*}$fab -max 400 $scan_fab_in
set_input_delay  {*}$fab -min   0 $scan_fab_in
set_output_delay {*}$fab -max 400 $scan_fab_out
set_output_delay {*}$fab -min   0 $scan_fab_out
set_input_delay  {*}$se  -max 400 $scan_se_in
set_input_delay  {*}$se  -min   0 $scan_se_in
set_output_delay {*}$se  -max 400 $scan_se_out
set_output_delay {*}$se  -min   0 $scan_se_out

# ==============================================================================
# Crossings
# ==============================================================================

# The two clocks are asynchronous. Every path between them ends on a
# synchronizer or on FIFO storage that a synchronized Gray pointer qualifies.
# The bound applies to each bit alone, so two changes of a Gray pointer one
# source period apart stay in order only while the bound and the register
# spread of both clocks fit in that period. With the shorter period (1,000 ps)
# and up to 100 ps of spread at each end, the bound is 800 ps in both
# directions. It also keeps the FIFO words settled before the synchronized
# pointer exposes them.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_se]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_se]  -to [get_clocks clk_fab]
# Hold between unrelated clocks has no meaning. The synchronizers absorb any
# arrival time.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_se]
set_false_path -hold -from [get_clocks clk_se]  -to [get_clocks clk_fab]

# ==============================================================================
# Resets
# ==============================================================================

# Both reset pins are asynchronous. They reach only the asynchronous presets of
# the reset synchronizers, whose release is retimed in their own clock. One
# period of the faster clock bounds the assertion path across the block.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_fab_n rst_se_n}]
# Removal against an asynchronous pin has no clock to refer to. The two
# synchronizer stages give the release its timing.
set_false_path -hold -from [get_ports {rst_fab_n rst_se_n}]
