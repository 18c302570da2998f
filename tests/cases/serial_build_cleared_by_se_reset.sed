# ------------------------------------------------------------------------------
# serial_build_cleared_by_se_reset.sed -- rst_se_n alone clears serial_build
# ------------------------------------------------------------------------------
# file: rtl/skj_registers.v
# run: +test=serial
# expect: CONTROL reads 00000001 after rst_se_n alone
s/^\(  *\)end else if (write_select\[WORD_CONTROL\]) begin$/\1end else if (evt_se_reset) begin\n\1    control_serial_build <= 1'b0;\n&/
