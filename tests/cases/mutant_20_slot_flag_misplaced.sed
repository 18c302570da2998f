# ------------------------------------------------------------------------------
# mutant_20_slot_flag_misplaced.sed -- the taken slot clears the wrong flag
# ------------------------------------------------------------------------------
# Applied to a copy of rtl/skj_materializer.v. A taken slot clears the flag of
# the other entry, so the launch that took it waits for ever; the proof must
# find the two designs different.
s/^\(  *\)need_slot\[read_id\] <= 1'b0;$/\1need_slot[~read_id] <= 1'b0;/
