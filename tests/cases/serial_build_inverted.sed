# ------------------------------------------------------------------------------
# serial_build_inverted.sed -- materializer waits at 0 and not at 1
# ------------------------------------------------------------------------------
# file: rtl/skj_materializer.v
# run: +test=serial
# expect: with serial_build at 1 is
s/^\(  *wire serial_wait = \)serial_build & /\1~serial_build \& /
