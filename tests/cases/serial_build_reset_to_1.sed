# ------------------------------------------------------------------------------
# serial_build_reset_to_1.sed -- fabric reset sets serial_build to 1
# ------------------------------------------------------------------------------
# file: rtl/skj_registers.v
# run: +test=serial
# expect: serial_build after power-on: CONTROL reads 00000003
s/^\(  *control_serial_build *<= \)1'b0;$/\11'b1;/
