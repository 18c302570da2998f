# ------------------------------------------------------------------------------
# mutant_20_need_slot_held.sed -- mutant 20, slot flag of entry 1 never set
# ------------------------------------------------------------------------------
# Applied to a copy of rtl/skj_materializer.v. Bit 1 of the set term of the
# slot flags is held at 0, as sign-off's mutant has it, so a launch of entry 1
# never waits for its slot.
s/^\(  *\)need_slot\[start_id\]      <= 1'b1;$/\1need_slot[start_id]      <= need_slot[start_id] | ~start_id;/
