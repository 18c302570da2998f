# ------------------------------------------------------------------------------
# serial_build_late.sed -- serial start one cycle after the entry empties
# ------------------------------------------------------------------------------
# evt_launch is the handoff registered, so it is 1 in the cycle in which the
# entry has just emptied, and the next launch starts a cycle late.
# file: rtl/skj_materializer.v
# run: +test=serial
# expect: flagged launch interval .* with serial_build at 1 is outside
s/^\(  *wire serial_wait = serial_build & (build_busy\[0\] | build_busy\[1\]\))/\1 | evt_launch)/
