..
   ---------------------------------------------------------------------------
   layout_3_0.rst -- placement, spare cells and clock tree of release 3.0
   ---------------------------------------------------------------------------

==============================================
Layout of release 3.0: placement and the tree
==============================================

The netlist of ``READ_TAGS`` 45 with the materializer's two-launch build
(68,652 cells, 20,860 flip-flops, synthesis at 1.0 GHz) was laid out on the
die, pins, pin order and macro placement of release 2.1. Every run below
times the 1.0 GHz constraints, with scan flip-flops, clock gates, OCV and
uncertainty in. The flow's own figures come from its stage logs; sign-off
figures from ``signoff run signoff/skipjack_kle_1ghz.toml --only
corners,parasitics,slack,electrical``, and the tree figures from the project's
clock report on that run's parasitics.

Placement
=========

Commit ``fabf083``, no spare cells yet. After setup repair at SS the placed
database has +73.9 ps of worst slack and no failing end, at 58.3%
utilization (25,301 µm², 79,881 cells with 3.2% SLVT). Global routing leaves
7 gcell edges over the adjusted capacity, each with free tracks. The worst
paths are in the tracker (``reg_gen_q`` to ``retire_count``, +73.9 ps) and
the AHB read data (+77.9 ps). The paths from ``axi_arready``, the worst of
release 2.0 at 1.0 GHz (+14.4 ps routed, into the read-2 queue count), read
+90.4 ps into ``pickup_count`` and +103.1 ps into ``queue_read``, so the
45-entry tag pick and queue count did not become critical, and the layout
went on to routing.

Routed, with the tree settings of release 2.0, the layout had +39.7 ps
(flow) and +46.6 ps (sign-off) of setup slack at SS and +4.9 ps of hold at
FF. Sign-off's slack, corners, parasitics, electrical and clocks checks
passed. The clock report gave:

======  ================  ======  ================
Corner  clk_fab spread    Target  Insertion (450,
                                  345, 290)
======  ================  ======  ================
SS      44.1 ps           50      477.6 ps, over
TT      29.4 ps           38      363.2 ps, over
FF      23.7 ps           32      303.2 ps, over
======  ================  ======  ================

Spare cells
===========

Commit ``606c226`` adds the spare cells after global placement (run record
of the spare cells). On this netlist they come to 740 spares in 37 clusters
(28 spread, 3 at each of ``u_resolver``, ``u_tracker`` and
``u_registers``) with 37 tie cells. Placed slack fell to +48.1 ps, and the
routed layout had +21.2 ps of setup at SS and +8.2 ps of hold at FF in the
flow. With the tree settings of release 2.0 this is attempt 0 of the tree:

======  ================  ======  ================
Corner  clk_fab spread    Target  Insertion
======  ================  ======  ================
SS      49.6 ps           50      459.1 ps, over
TT      33.0 ps           38      351.7 ps, over
FF      25.1 ps           32      292.8 ps, over
======  ================  ======  ================

The spread kept 0.4 ps of room at SS. The latest register at SS, an entry of
the read-2 queue (``u_resolver.queue_entry[31]``), had this clock path: the
port's run to the root buffer through a BUFx12f and three BUFx4 (155.7 ps at
the root's input; the tree builder had moved the root and split it into two
copies), six trunk stages of BUFx8 and BUFx12f to the entry's clock gate
(350.5 ps at its output), then a BUFx8 and two BUFx4 to the register
(459.1 ps). Each BUFx4 stage took 35 to 45 ps, each BUFx12f stage 20 to
30 ps.

Attempts on the tree
====================

Attempt 1 raised only the leaf cluster size from 24 to 60, so that one
buffer level would serve each gate's registers. On the same placement the
flow's tree estimate rose from 433.8 to 455.7 ps to 457.0 to 483.9 ps, so it
was dropped there, without a sign-off run.

Attempt 2 (commit ``8ab4dc7``, whose message calls it the first attempt at
the insertion) builds the tree of BUFx8 and BUFx12f alone, on the same
placement. The flow's tree estimate fell to 401.0 to 414.0 ps, and the clock
report (func mode) gave:

======  ================  ======  ================
Corner  clk_fab spread    Target  Insertion
======  ================  ======  ================
SS      26.1 ps           50      413.3 ps
TT      18.9 ps           38      320.7 ps
FF      17.4 ps           32      274.0 ps
======  ================  ======  ================

Every insertion and spread target of both clocks is met at every corner, so
a third attempt was not needed. ``clk_se`` reads 277.3, 215.4 and 183.4 ps of
insertion with 9.3, 6.0 and 7.4 ps of spread. Setup at SS rose to +52.6 ps in
the flow and +59.0 ps in sign-off, hold at FF reads +3.0 ps in sign-off, and
the cell area grew from 25,919 to 26,106 µm² (60% utilization).
