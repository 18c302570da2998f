# ------------------------------------------------------------------------------
# layout_options.tcl -- router options beyond OpenROAD's own
# ------------------------------------------------------------------------------

# laypnr bounds the skew of each tree and aims at a slew on the register
# clock pins. Without the skew bound its tree builder spends skew on timing.
proc tree_limit_options {skew slew} {
    return [list -max_skew $skew -max_slew $slew]
}

# laypnr pads only the ends that miss the hold margin. Without this option its
# repair also pads thousands of ends that meet hold by a few ps.
proc hold_repair_options {} {
    return {-hold_missed_only}
}

# laypnr evens out a built tree with a command of its own, which OpenROAD
# lacks. The rounds are judged by skew alone. On a routed design the command
# routes and extracts again itself, with the rules given.
proc even_clock_trees {skew {rules ""}} {
    if {$rules eq ""} {
        repair_clock_tree -max_skew $skew -judge_by skew
    } else {
        repair_clock_tree -max_skew $skew -judge_by skew -extract_args [list -ext_model_file $rules]
    }
}
