# ------------------------------------------------------------------------------
# serial_build_read_at_bit2.sed -- CONTROL returns serial_build in bit 2
# ------------------------------------------------------------------------------
# file: rtl/skj_registers.v
# run: +test=serial
# expect: serial_build set: CONTROL reads 00000005
s/2'd0, control_serial_build, control_enable}/1'b0, control_serial_build, 1'b0, control_enable}/
