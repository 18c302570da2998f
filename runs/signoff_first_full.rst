..
   ---------------------------------------------------------------------------
   signoff_first_full.rst -- first routed layout and its full sign-off
   ---------------------------------------------------------------------------

========================================
First routed layout and full sign-off
========================================

1. Setup
========

The run takes the READ_TAGS 36 netlist (60,834 cells, 9,809.8 um2 of cells,
19,484 registers) through every stage with ``make gds`` and then runs the
whole sign-off with ``make signoff-run``. The outline follows from the
synthesized area at 50% and 1.2 to 1. Its figures are given in the following
table.

======================  ===========================
Item                    Value
======================  ===========================
Die                     234.144 x 196.560 um
Core                    229.824 x 192.240 um
Utilization, floorplan  49.80%
Utilization, final      57.63% (cells, taps, macros)
Feed points             48 VDD, 42 VSS
======================  ===========================

Every stage runs on 8 threads. The stages from the floorplan to the GDS took
under 90 s together (placement 15 s, clock tree 16 s, routing 17 to 40 s, ECO
14 to 70 s), and each full sign-off took about 30 minutes.

2. Clock trees
==============

Each clock gets a root buffer (BUFx12f, SLVT) at the centre of its sinks
(89.8, 66.8 um for ``clk_fab`` and 209.9, 64.6 um for ``clk_se``), and each
macro gets a BUFx4 beside its clock pin, so the macros are branches of the
register tree. The first attempt hung the macro clock pins on the nearest
ungated leaf after the tree instead. The tracker macro found its nearest leaf
109 um away, and its clock came 346 ps after the registers around it::

    624.4 source latency u_tracker.u_tracker_mem.u_macro/clk ^
   -278.5 target latency u_tracker.dec_slot_q[6]$_DFF_P_/CLK ^

Clock wires are modelled and routed on M4 and M5. The skew bound is 25 ps and
the slew aimed at on register clock pins is 45 ps at SS. The tree builder
reported the figures in the following table.

===========  =======  ===================  =========  ===================
Clock        Buffers  Latency at SS (ps)   Skew (ps)  Slew at register
===========  =======  ===================  =========  ===================
``clk_fab``  1,824    392.7 to 417.2       24.5       45.2 ps
``clk_se``   96       195.9 to 201.3       5.4        27.9 ps
===========  =======  ===================  =========  ===================

Hold repair after the tree needed 12,787 cells. In an earlier attempt its
chains ended at 3,939 scan inputs, 1,301 register data pins, 240 macro pins
and 1,203 other pins. The scan links see the skew between neighbouring
leaves, and every input port has a minimum delay of 0 at the mean clock
arrival. A hold margin of 12 ps took 14,608 buffers and hit the repair's
buffer cap, so the margin is 3 ps, and the HB delay cells are freed for hold
repair alone.

3. Routing
==========

Global routing with a 25% cut on M2 to M7 left 12 gcell edges over the derated
capacity by one track, all beside the pin edges of the ring, staging and
slot macros. A cut of 15% on M4 and M6, the layers that enter those pins, left
one edge over by one track, which the stage accepts because the real capacity
is not exceeded. A 0% cut in strips along the pin edges was worse (283 edges),
since the strips drew wires to gcells just outside them.

Detailed routing converged in 6 iterations (6,679, 1,338, 412, 103, 47, 0
violations) in about 30 s, with no antenna violation.

4. Sign-off
===========

The first full run ended as follows::

    SIGNOFF FAIL skipjack_kle (not signed off): 24 passed; failed: routing, ir, slack, electrical

Its failing items are given in the following table.

===========================  ===================================================================
Item                         Report line
===========================  ===================================================================
``routing/rules``            ``[ERROR DRT-0233] V9 does not have any vias.``
``ir/drop/VSS``              ``4.401 % (at most 3), 27.7 mV at u_tracker.u_tracker_mem.u_macro``
``slack/hold/func/FF``       ``-0.001188 ns ... u_slot_store.u_slot_2.u_macro/wd_in[94]``
``electrical/port_buffers``  ``21 ports meet logic with no buffer or pad between``
===========================  ===================================================================

Setup repair removes buffers, and some of them sat between a port and its
logic. The ECO stage now puts a BUFx2 on every port that meets another cell,
which took 22 buffers. The single hold miss came from a few ps of difference
between the flow's extraction and sign-off's, so the ECO repairs hold to a
margin of 8 ps, and only ends under that margin are padded (781 cells). The
results of the partial runs (``--only slack,electrical``) are given in the
following table.

=================  ============  =============  =================
Figure             First run     After the ECO  Limit
=================  ============  =============  =================
Setup slack, SS    +125.0 ps     +125.0 ps      0
Hold slack, FF     -1.2 ps       +1.6 ps        0
Port buffers       21 missing    0 missing      0
=================  ============  =============  =================

The run of the final layout is given in section 6.

5. Project checks
=================

``make check-straps`` reads the GDS::

    M8  80/0: 0 shapes
    M9  90/0: 0 shapes
    V7  75/0: 0 shapes
    V8  85/0: 0 shapes
    M6 straps: 72, 621 of 3072 tracks (20.2 %, limit 25 %)
    M7 straps: 15, 170 of 3659 tracks (4.6 %, limit 25 %)

The shares count tracks across the whole die, so they are a little lower
than the grid stage's figures over the core (20.8% and 4.7%).

``make utilization slvt-share``::

    utilization          57.63 %
    SLVT cells  2585 of 83809 (3.08 %, limit 28 %)

``make clock-report`` times the final layout with the parasitics of sign-off,
in each mode and corner. Its functional figures are given in the following
table. In shift mode the timer gives no arrival behind a clock gate whose
test enable is held at 1, so only the ungated registers are counted there.

===========  =======  ===================  =========  ======================
Clock        Corner   Insertion (ps)       Skew (ps)  Worst clock pin slew
===========  =======  ===================  =========  ======================
``clk_fab``  SS       356.3 to 404.8       48.6       69.6 ps
``clk_fab``  TT       278.8 to 320.9       42.2       58.0 ps (limit 60)
``clk_fab``  FF       236.5 to 276.5       39.9       --
``clk_se``   SS       184.6 to 191.5       6.9        26.8 ps
``clk_se``   TT       140.3 to 145.5       5.3        19.7 ps (limit 60)
``clk_se``   FF       116.6 to 120.9       4.3        --
===========  =======  ===================  =========  ======================

The worst clock pin is the CLK pin of a tracker clock gate. The trunk buffers
of ``clk_fab`` see up to 91.4 ps at SS (88.2 ps at TT), because the tree
builder bounds the slew at the register pins only. Sign-off's clock check
passes, with 32.2 ps at the worst register clock pin and port skew within
13.7 ps of the mean arrival.

6. Final layout
===============

The full run of the layout after the ECO, with the two open items listed,
ended as follows::

    SIGNOFF OPEN skipjack_kle (not signed off): 26 passed; open: routing, ir;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table. The run took 33 minutes,
and it wrote the figures to ``runs/signoff.csv``.

=============================  ====================  =================
Figure                         Value                 Limit
=============================  ====================  =================
Setup slack (func, SS)         +125.0 ps             0
Hold slack (func, FF)          +1.6 ps               0
Clock latency, skew (SS)       352.9 ps, 40.9 ps     --
Clock pin slew (TT)            32.2 ps               60 ps
Port register skew             13.7 ps               62.5 ps
IR drop, VDD and VSS           2.07%, 4.40%          3%
Power (workload)               60.4 mW               --
Placed cells, cell area        83,809, 13,073.7 um2  --
Utilization                    57.63%                --
Wire length, vias              703,161 um, 839,748   --
DRC deck, router markers       0, not run            0
=============================  ====================  =================

7. Open items
=============

The VSS drop of 4.40% sits at the tracker macro in the north-east corner. That
corner lies 27 um east of the last VSS feed line (x = 207.1 um) and 29 um
above the last feed row (y = 165 um), and the tracker logic around it draws
the most current of the block. The M7 strap above the last feed point carries
2.3 mA. No setting fixes it, because M6 and M7 straps are already at or near
the widest width that the technology allows within the track limit. The grid
or the floorplan must change, for example a second VSS strap beside the feed
line over the north tier, or the tracker moved under the feed line at
x = 207.1 um.

The router's checker stops at the technology LEF, which keeps cut layer V9
and layer Pad once M9 is removed, with no via left on V9. The whole flow was
run again on a trial stack that also drops V9 and Pad, and its routing check
passed all 6 items with no marker, open or short.

8. Not checked
==============

The SRAM macros have typical views only, so every slack into or out of a
macro, the power and the IR drop are estimates. The scan shift and four-state
simulations were not run on this netlist.

8. Second full run
==================

The stack script now drops V9 with M9, and the stitching stage gates every
scan output with ``scan_en``, because the four-state check found six scan
outputs unknown in functional mode (chains that end on data registers without
reset). The flow was run again from the stack to the GDS (84 s), and the whole
sign-off again (29 minutes). It ended as follows::

    PASS  routing rules ... 6 of 7 items passed
          fail pending/rules: nothing fails under the pending row
          skipjack_kle:routing:rules: remove the row
    OPEN  ir  fail drop/VSS: 4.3813 % (at most 3), 27.6 mV at
          u_tracker.u_tracker_mem.u_macro (227.804, 173.184)
    SIGNOFF FAIL skipjack_kle (not signed off): 26 passed; failed: routing;
    open: ir

Every rule item of the routing check passed. The one failure is the pending
row written for DRT-0233, which no longer matched a miss, and the row was
removed. The figures of the two full runs are given in the following table.

=============================  ====================  ====================
Figure                         First run (with ECO)  Second run
=============================  ====================  ====================
Setup slack (func, SS)         +125.0 ps             +133.5 ps
Hold slack (FF)                +1.6 ps               +3.9 ps
IR drop, VSS                   4.40%                 4.38%
Power (workload)               60.4 mW               59.7 mW
Cell area                      13,073.7 um2          12,994 um2
Router check                   DRT-0233, not run     no marker
=============================  ====================  ====================

The scan shift check passed on ``build/flow/final.v`` of this run (16 chains,
every bit, 10.4 s), and so did the four-state check (control outputs known
from the end of the minimum reset, ``pkt_ready`` up at ``clk_fab`` cycle 24).

The VSS drop at the tracker corner is still open (section 7), and so is the
``clk_fab`` trunk slew of up to 91 ps at SS, which sign-off does not judge.

A run of the routing check alone on the same layout, after the row was
removed, ended ``PASS routing 6 of 6 items passed`` (``--only routing``).
