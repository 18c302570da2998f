# ------------------------------------------------------------------------------
# serial_build_ignored.sed -- materializer never waits for serial_build
# ------------------------------------------------------------------------------
# file: rtl/skj_materializer.v
# run: +test=serial
# expect: with serial_build at 1 is
s/^\(  *wire serial_wait = \)serial_build & /\11'b0 \& /
