# ------------------------------------------------------------------------------
# mutant_25_enable_held.sed -- mutant 25, registration term held at 1
# ------------------------------------------------------------------------------
# Applied to a copy of rtl/skj_tracker.v. Slot group 7 alone takes the
# constant, as sign-off's mutant does, and the other groups keep the term.
s/|| (reg_valid_q  && reg_slot_q\[7:4\]    == group)$/|| (group == 7 || (reg_valid_q \&\& reg_slot_q[7:4] == group))/
