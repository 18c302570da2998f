# ------------------------------------------------------------------------------
# serial_build_kept_in_reset.sed -- fabric reset leaves serial_build as it was
# ------------------------------------------------------------------------------
# file: rtl/skj_registers.v
# run: +test=serial
# expect: serial_build after rst_fab_n: CONTROL reads 00000003
/^ *control_serial_build *<= 1'b0;$/d
