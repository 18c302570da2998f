# name | file | sed expression applied to the patched RTL
no_return     | skj_tracker.v | s/held_count <= held_count - 9'd1;/held_count <= held_count;/
no_completion | skj_tracker.v | s/ - {8'd0, completion_q}//
no_release    | skj_tracker.v | s/if (release_seen)/if (1'b0)/
no_alloc      | skj_tracker.v | s/alloc_seen     <= alloc_apply;/alloc_seen     <= 1'b0;/
