# ------------------------------------------------------------------------------
# serial_toggle_drops_launch.sed -- handoff lost when serial_build changes
# ------------------------------------------------------------------------------
# The slot write is suppressed in the cycle after a change of the bit, while
# the entry is still emptied, so the launch keeps its slot and never reaches
# the slot store.
# file: rtl/skj_materializer.v
# run: +test=serial_toggle
# expect: was skipped
s/^\(  *\)assign slot_wr_valid = build_done\[out_id\];$/\1reg  serial_build_q;\n\1always @(posedge clk_fab) serial_build_q <= serial_build;\n\1assign slot_wr_valid = build_done[out_id] \& (serial_build == serial_build_q);/
