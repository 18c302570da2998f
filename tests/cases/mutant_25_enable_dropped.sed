# ------------------------------------------------------------------------------
# mutant_25_enable_dropped.sed -- registration term of group 7 held at 0
# ------------------------------------------------------------------------------
# Applied to a copy of rtl/skj_tracker.v. A registration to a slot of group 7
# that meets no other term of the enable is lost, so the slot's child count
# falls short and the slot retires before its children have completed. The
# equivalence proof must find that difference.
s/|| (reg_valid_q  && reg_slot_q\[7:4\]    == group)$/|| (group != 7 \&\& reg_valid_q \&\& reg_slot_q[7:4] == group)/
