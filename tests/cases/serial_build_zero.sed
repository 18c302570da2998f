# ------------------------------------------------------------------------------
# serial_build_zero.sed -- serial_build read as 0 everywhere
# ------------------------------------------------------------------------------
# Applied to the patched copy of rtl/skj_registers.v. Both readers of
# CONTROL bit 1, the materializer and the CONTROL read, take a constant 0,
# so the block runs as it does while the bit holds its reset value. The
# register is then read by nothing and drops out, so the registers left are
# those of release 3.0. Holding the write at 0 instead keeps a register that
# release 3.0 lacks, and the equivalence proof then finds no relation between
# the registers.
s/^\(  *assign cfg_serial_build = \)control_serial_build;$/\11'b0;/
s/^\(  *WORD_CONTROL: .*2'd0, \)control_serial_build\(, control_enable};\)$/\11'b0\2/
