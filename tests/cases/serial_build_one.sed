# ------------------------------------------------------------------------------
# serial_build_one.sed -- serial_build read as 1 everywhere
# ------------------------------------------------------------------------------
# Applied to the patched copy of rtl/skj_registers.v. Both readers of
# CONTROL bit 1 take a constant 1, so launches are built one at a time and
# CONTROL reads bit 1 as 1 from the fabric reset on. The equivalence proof
# must find the difference at the ports.
s/^\(  *assign cfg_serial_build = \)control_serial_build;$/\11'b1;/
s/^\(  *WORD_CONTROL: .*2'd0, \)control_serial_build\(, control_enable};\)$/\11'b1\2/
