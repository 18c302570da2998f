# ------------------------------------------------------------------------------
# held_slots_logic.sdc -- timing of the added logic for its synthesis
# ------------------------------------------------------------------------------

# Times in ps. The held bits' next state arrives late in the cycle, and the
# read data leaves through the AHB port's budget.
create_clock -name clk_fab -period 1250 [get_ports clk]

set_input_delay  300 -clock clk_fab [get_ports {fab_clear_n clear_seen_n gen_clear_n release_all_n}]
set_input_delay  300 -clock clk_fab [get_ports {write_fresh_n completion_q_n held_n* data_word_n*}]
set_input_delay 1000 -clock clk_fab [get_ports held_next*]
set_input_delay  500 -clock clk_fab [get_ports read_data_old*]
set_output_delay 600 -clock clk_fab [get_ports read_data_new*]
