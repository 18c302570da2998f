# ------------------------------------------------------------------------------
# scan_enable_low.sed -- one scan flip-flop with its scan enable held low
# ------------------------------------------------------------------------------
# The chain keeps its structure but loads functional data at this flop.
# expect: SCAN FAIL: chain
/^ *SDF[A-Za-z0-9_]* \\u_registers\.data_select\$[^ ]* /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
