..
   ---------------------------------------------------------------------------
   placement_first_netlist.rst -- first placement of the full netlist
   ---------------------------------------------------------------------------

=================================
Placement of the first netlist
=================================

1. Setup
========

The run places the first full netlist (READ_TAGS 32, 60,278 cells, 9,659.5
um2 of cells and 12,193.4 um2 of macros) with ``make ci-place``, which runs
every stage from the stack to setup repair and then the placement checks.
Timing is at the SS corner with the functional constraints, ideal clocks and
wires estimated from placement. Every stage runs on 8 threads.

2. Floorplan
============

The outline follows from the synthesized area at 50% and 1.2 to 1. Its
figures are given in the following table.

====================================  ==========================
Item                                  Value
====================================  ==========================
Die                                   233.280 x 194.400 um
Core (2.16 um margin)                 228.960 x 190.080 um
Utilization at the floorplan          50.21%
Utilization after placement           54.8% (scan, taps, repair)
M7 strap offset a = (W mod 30) / 2    11.640 um
M6 strap share of tracks              20.8% (617 of 2,970)
M7 strap share of tracks              4.7% (167 of 3,578)
Feed points                           48 VDD, 42 VSS
====================================  ==========================

The 1,303 ports are spread over three spans of the south edge, alternating
between M3 and M5, as given in the following table. The narrowest pitch
between two pins on one layer is 0.216 um on M3 and 0.192 um on M5, against
the 0.072 um and 0.096 um that leave a free track between them. At those
limits the pins would need 62.5 um of the 229 um edge.

======  ==================  ====  =========
Span    x (um)              Pins  Pitch (um)
======  ==================  ====  =========
West    2.160 to 106.660    335   0.312
Read    106.660 to 180.535  523   0.141
East    180.535 to 231.120  445   0.114
======  ==================  ====  =========

3. Scan
=======

All 19,018 flip-flops but the six of the reset synchronizers became scan
flip-flops. The chains hold 1,307 or 1,308 flip-flops on ``clk_fab``
(chains 0 to 13) and 355 or 356 on ``clk_se`` (chains 14 and 15). The scan
enable tree has 1,092 buffers in three levels under the port.

The first stitching stopped with ``scan_out[0] also drives other logic``:
synthesis drives each tied-off scan output through its own BUFx2 from one
shared tie cell. The stitching now accepts any net that a tie drives
through buffers, and removes the buffers and tie left without loads.

4. Placement
============

Slack at each step is given in the following table, in ps.

===================  ===========  ==========  =====  ======  =========
Step                 ``clk_fab``  ``clk_se``  TNS    SLVT    Area um2
===================  ===========  ==========  =====  ======  =========
Global placement     +119.9       +262.5      0      1.7%    23,772
Repair design        +119.9       +262.5      0      1.7%    23,775
Detailed placement   +116.7       +253.5      0      1.7%    23,775
Setup repair         +119.8       +253.5      0      1.6%    23,776
===================  ===========  ==========  =====  ======  =========

Area counts the macros. The worst ``clk_fab`` path runs inside the tracker,
from ``u_tracker.reg_gen_q[1]`` to ``u_tracker.retire_queue[1][1]``, through
three repair buffers and 24 gates (arrival 1,063.9 ps, required 1,183.7 ps).
The worst ``clk_se`` paths are the formatter's output registers to
``disp_data``. Global routing finds 27 gcell edges over their adjusted
capacity, each by one track, with free tracks around every one of them.

5. Power grid
=============

A static estimate with the layout tool's own analysis (the feed points as
sources, 0.2 input activity, the macros at their Liberty power, 50.4 mW in
all) put the worst drop on VSS at the tracker, which sits 20 um east of the
last VSS feed line and is crossed by one or two core M5 straps per net.
The grid was changed as given in the following table.

==============================================  ========  ========  ========
Grid                                            VDD drop  VSS drop  M6 share
==============================================  ========  ========  ========
M6 0.288 um at 5.4 um, core M5 over macros      2.16%     3.08%     16.0%
M6 0.416 um at 5.4 um, M5 at 2.16 um on macros  1.87%     2.35%     20.8%
==============================================  ========  ========  ========

This estimate is not the sign-off figure. Sign-off takes 3 mW for each
macro and the workload's activity, so the margin of 0.65 points on VSS
must be confirmed there.

6. Checks
=========

The placement checks of ``ci-place`` and ``scripts/check_floorplan.tcl``
pass. ``signoff run --early`` on ``6_4_repair_timing.def`` passes lock,
taps (64,342 cells), exceptions, constraints and SDC in 152 s::

    SIGNOFF PARTIAL skipjack_kle (not signed off): 5 passed; ...

The stages took 1 to 2 s each up to the stitching and 15 to 18 s for the
placement script.

7. Not checked
==============

Hold, the FF corner, the clock tree and its latency at the ports, and
extracted parasitics are not part of this run, so the slack above is an
upper bound. Repair reports 361 outputs with no slew limit, because the
constraints set no maximum transition on outputs. The macros' timing is typical only, with the 10% derate of the
constraints, so every slack into or out of a macro is an estimate.
