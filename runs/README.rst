..
   ---------------------------------------------------------------------------
   README.rst -- table of runs
   ---------------------------------------------------------------------------

=================
Skipjack-KLE runs
=================

1. Runs
=======

Every run that decided something is listed in the following table, failed
ones too, with the record that describes it. Slack is in ps at the SS corner.
For runs that stopped at synthesis, WNS and TNS come from a timing with ideal
clocks, and hold, overflow and DRC were not measured. Area is standard-cell
area in um2, and cells leave out the nine macros. For routed runs, slack comes
from sign-off (hold at FF), overflow counts gcell edges over the derated
capacity, and DRC counts the markers of the kit's deck.

============  =============  ======  =========  ====  ========  ===  ======  ======  =======================
Run           Stage reached  WNS     TNS        Hold  Overflow  DRC  Area    Cells   Record
============  =============  ======  =========  ====  ========  ===  ======  ======  =======================
READ_TAGS 32  synthesis      -61.4   -127.8     --    --        --   9,669   60,287  ``trial_synthesis.rst``
READ_TAGS 36  synthesis      -30.8   -85.9      --    --        --   9,850   61,114  ``trial_synthesis.rst``
READ_TAGS 40  synthesis      -44.2   -909.5     --    --        --   10,037  62,195  ``trial_synthesis.rst``
READ_TAGS 44  synthesis      -32.0   -11,334.9  --    --        --   10,238  62,964  ``trial_synthesis.rst``
READ_TAGS 48  synthesis      -59.9   -1,552.0   --    --        --   10,436  63,886  ``trial_synthesis.rst``
READ_TAGS 32  placement      119.8   0          --    27 edges  --   11,390  64,342  ``placement_first_netlist.rst``
READ_TAGS 36  routed         125.0   0          -1.2  1 edge    0    13,027  83,009  ``signoff_first_full.rst``
READ_TAGS 36  routed, ECO    125.0   0          1.6   1 edge    0    13,074  83,809  ``signoff_first_full.rst``
READ_TAGS 36  routed, run 2  133.5   0          3.9   1 edge    0    12,994  83,059  ``signoff_first_full.rst``
Closure f     routed, flow   123.8   0          8.1   --        --   --      --      ``closure_hold_ir.rst``
Run 3         routed         140.6   0          5.1   --        0    12,675  73,349  ``signoff_closure.rst``
Run 4         routed         141.0   0          5.2   4 edges   0    12,671  73,448  ``signoff_closure.rst``
Release 1.0   routed         135.0   0          3.6   6 edges   0    12,675  73,491  ``release_1_0.rst``
Release 1.1   routed, ECO    51.4    0          3.6   --        0    12,716  73,764  ``release_1_1_eco.rst``
1.0 GHz       placement      57.4    0          --    2 edges   --   12,819  78,809  ``placement_1ghz.rst``
1.0 GHz g1    routed         51.6    0          5.1   2 edges   0    12,981  77,400  ``signoff_1ghz_first.rst``
1.0 GHz g4    routed         45.7    0          5.7   --        --   --      --      ``signoff_1ghz_first.rst``
1.0 GHz g5    routed         61.8    0          3.9   --        --   --      --      ``signoff_1ghz_first.rst``
1.0 GHz g6    routed         42.4    0          4.9   --        --   --      --      ``signoff_1ghz_first.rst``
2.0, 800 MHz  routed         136.2   0          2.2   7 edges   0    12,839  75,241  ``release_2_0.rst``
2.0, 1.0 GHz  routed         14.4    0          2.2   7 edges   0    12,839  75,241  ``release_2_0.rst``
2.1, 36 tags  synthesis      -112.8  -5,146.5   --    --        --   10,436  66,238  ``trip_and_tags.rst``
2.1, 45 tags  synthesis      -84.8   -9,416.5   --    --        --   10,898  68,179  ``trip_and_tags.rst``
2.1, 800 MHz  routed         136.2   0          2.2   7 edges   0    12,839  75,241  ``release_2_1.rst``
2.1, 1.0 GHz  routed         14.4    0          2.2   7 edges   0    12,839  75,241  ``release_2_1.rst``
No spares     routed, flow   9.9     0          8.1   --        --   --      --      ``spare_cells.rst``
Spare cells   routed, flow   12.1    0          8.1   --        --   --      --      ``spare_cells.rst``
3.0, 45 tags  synthesis      -250.9  -85,483.7  --    --        --   10,936  68,652  ``release_3_0.rst``
3.0           placement      73.9    0          --    7 edges   --   12,905  79,881  ``layout_3_0.rst``
3.0, tree 0   routed, flow   21.2    0          8.2   7 edges   --   13,523  --      ``layout_3_0.rst``
3.0, tree 1   tree estimate  --      --         --    --        --   --      --      ``layout_3_0.rst``
3.0, 800 MHz  routed         148.6   0          3.0   7 edges   0    13,710  78,960  ``release_3_0.rst``
3.0, 1.0 GHz  routed         59.0    0          3.0   7 edges   0    13,710  78,960  ``release_3_0.rst``
3.1, first    ECO, flow      -63.4   -415.2     7.4   --        --   13,710  78,960  ``release_3_1.rst``
3.1, ECO      ECO, flow      34.5    0          8.2   --        --   13,710  78,960  ``release_3_1.rst``
3.1, 800 MHz  routed, ECO    148.6   0          3.1   --        0    13,710  78,960  ``release_3_1.rst``
3.1, 1.0 GHz  routed, ECO    57.8    0          3.1   --        0    13,710  78,960  ``release_3_1.rst``
3.2, trial    routed         10.2    0          4.2   --        --   --      --      ``release_3_2.rst``
3.2, 800 MHz  routed         76.5    0          6.4   7 edges   0    13,698  80,000  ``release_3_2.rst``
3.2, 1.0 GHz  routed         46.6    0          6.4   7 edges   0    13,698  80,000  ``release_3_2.rst``
3.3, trial 1  routed         --      --         --    --        --   --      --      ``release_3_3.rst``
3.3, trial 2  routed         13.9    0          3.8   --        --   --      --      ``release_3_3.rst``
3.3, trial 3  global route   2.4     0          --    1 edge    --   --      --      ``release_3_3.rst``
3.3, 800 MHz  routed         125.2   0          5.8   10 edges  0    13,915  81,407  ``release_3_3.rst``
3.3, 1.0 GHz  routed         11.2    0          5.8   10 edges  0    13,915  81,407  ``release_3_3.rst``
3.3, tree A   routed, flow   7.3     0          8.1   --        --   --      --      ``release_3_3.rst``
3.3, tree B   routed, flow   7.3     0          8.1   --        --   --      --      ``release_3_3.rst``
3.3, tree C   routed, flow   7.3     0          8.1   --        --   --      --      ``release_3_3.rst``
3.4, trial 1  global route   29.1    0          --    1 edge    --   --      --      ``release_3_4.rst``
3.4, trial 2  clock tree     --      --         --    --        --   --      --      ``release_3_4.rst``
3.4, trial 3  routed         -3.1    -3.1       3.1   --        --   --      --      ``release_3_4.rst``
3.4, 800 MHz  routed         11.6    0          3.1   7 edges   0    13,770  81,324  ``release_3_4.rst``
3.4, 1.0 GHz  routed         26.7    0          3.1   7 edges   0    13,770  81,324  ``release_3_4.rst``
============  =============  ======  =========  ====  ========  ===  ======  ======  =======================

The closure flow runs a to e were judged by their hold cells and drop
estimates alone, which ``closure_hold_ir.rst`` gives. Closure f gives the
flow's own timing after its ECO stage, and its drop was judged by sign-off's
power and drop checks. Run 3 ended SIGNOFF FAIL on three checks, and run 4
and the release run ended SIGNOFF PASS. The overflow of run 3 was not read.

The 1.0 GHz runs, and the synthesis runs of release 2.1 at 36 and 45 tags,
are timed against the 1.0 GHz constraints. Runs g4 to g6
were judged by sign-off's timing and electrical checks alone, and their
overflow, DRC and area were not read. Release 2.0 is one layout, judged in
both grades by the run of ``release_2_0.rst``. Release 2.1 rebuilt the same
layout, byte for byte, and its overflow was not read again.

The spare cell run and the run without spares beside it (the flow of commit
``3d82694`` on the same netlist) give the flow's own timing after the ECO
stage against the 1.0 GHz constraints. They were not signed off, and their
overflow, DRC, area and cells were not read for this table.

The rows of release 3.0 are timed against the 1.0 GHz constraints, but for
the 800 MHz release row. Its synthesis row gives the synthesis tool's own
estimate with ideal clocks. The placement row has no spare cells yet; tree 0
is the layout with spares and the tree settings of release 2.0, whose slack
and hold are the flow's own after its ECO stage and whose area leaves out
the taps, as every area of this table does; tree 1 was judged by the flow's
tree estimate alone. The release rows come from ``make signoff`` of commit
``54dfdef``; their overflow is that of the placement stage's global route.

The rows of release 3.1 are the ECO on the routed release 3.0 database,
whose cells and places do not change. The two flow rows give the ECO
stage's own timing against the 1.0 GHz constraints, at its first and final
form (``release_3_1.rst``, section 3), and the release rows sign-off's. The
ECO routes 32 nets again, and global-route overflow was not read for it.

The trial row of release 3.2 is a layout of the release 3.1 RTL before the
three mends, built by the release flow and judged by sign-off's timing and
electrical checks alone against the 1.0 GHz constraints. Its overflow, DRC,
area and cells were not read. The release rows of 3.2 come from ``make
signoff`` of commit ``6745a0d``; their overflow is that of the placement
stage's global route. The bench runs of ``held_dispatch_limit.rst`` made no
layout and have no row.

Trial 1 of release 3.3 is the layout of the first form of the reset
mend, whose copies sampled the synchronizers' first stages, built by the
release flow and judged by sign-off's structure and crossing checks alone.
Crossings failed on it, and nothing else was read. Trial 2 has the copies'
own first stages and the first form of the release window, judged by the
structure, crossing and timing checks against the 1.0 GHz constraints, which
passed, and its overflow, DRC, area and cells were not read. Trial 3 is the
released RTL before the soft blockage of the floorplan, which stopped at
global route with one gcell edge two tracks over the derated capacity. Its
slack is the flow's own at global route. The release rows of 3.3 come from
``make signoff`` of commit ``9c82e53``; their overflow is that of the
placement stage's global route. The tree attempts A
to C give the flow's own timing after its ECO stage against the 1.0 GHz
constraints and were judged by the clock report on the flow's extraction.
They were not signed off, and their overflow, DRC, area and cells were not
read.

Trial 1 of release 3.4 stopped at global route with one gcell edge two
tracks over the derated capacity, and its slack is the flow's own at global
route. Trial 2 stopped in the clock tree stage before any slack was read.
Trial 3 ran to the final layout, and its slack and hold are sign-off's at
800 MHz from ``signoff run --only slack``. Its overflow, DRC, area and cells
were not read. The release rows of 3.4 come from ``make signoff`` of commit
``fca1fbf``; their overflow is that of the placement stage's global route.
