..
   ---------------------------------------------------------------------------
   placement_1ghz.rst -- first placement against the 1.0 GHz constraints
   ---------------------------------------------------------------------------

=====================================
Placement at the 1.0 GHz grade
=====================================

1. Run
======

The release 1.1 RTL of commit ``64d4062`` was synthesized and placed against
the 1.0 GHz constraints (``make synth place``, 8 threads), before any change
to the RTL, to find the paths that the shorter period breaks. Timing is the
placement's own at SS with ideal clocks, scan flip-flops, clock gates, the
constraints' 5% derates and 38 ps of setup uncertainty.

Synthesis gave 66,273 cells (10,433.7 µm², 19,797 flip-flops, 4.9% SLVT) with
an estimated worst slack of -96.4 ps. Global placement left two endpoints
at -5.6 ps, and timing repair ended with the figures of the following table.

=================================  ==================
Figure                             Placement
=================================  ==================
Worst setup slack, SS              +57.4 ps
Total negative slack               0 ps
Cells (taps and repair included)   78,809
Standard-cell area                 12,819 µm² (57%)
SLVT share                         6.6%
Global route overflow              2 gcell edges
=================================  ==================

2. Worst paths by unit
======================

The endpoints under +150 ps after repair are given by unit in the following
table, with the worst path of each. They are the same units and paths that
limit the 800 MHz layout.

===============  =====  =========  ================================================================
Unit             Ends   Worst      Worst path
===============  =====  =========  ================================================================
Tracker          61     +57.4 ps   ``reg_slot_q[1]`` to ``retire_count[1]``
Resolver         22     +75.3 ps   ``s1_kind[1]`` to ``s2_address[42]`` (chase stage)
Registers        25     +63.8 ps   ``u_materializer.evt_failed`` to ``counter[1].value[31]``
Line staging     10     +65.9 ps   ``u_materializer.free_line_valid`` to ``offer_index[5]``
Materializer     1      +145.6 ps  ``u_packet_ring.head[0]`` to ``status_parent_slot[2]``
Output ports     34     +64.3 ps   ``u_registers.data_word[1]`` to ``ahb_hrdata[8]``
===============  =====  =========  ================================================================

3. Decision
===========

Placed timing at 1.0 GHz met the period with +57.4 ps to spare, against the
aim of being within 5% of the period (-50 ps) before routing. Synthesis
against the shorter period and timing repair, which took the SLVT share
from 4.9% to 6.6%, closed the paths that the 800 MHz sign-off had put at
+135 to +157 ps, among them the chase stage and the read path from
``data_word`` to ``ahb_hrdata``. No RTL change was made, so no equivalence
run against the release 1.1 RTL was needed, and the chase loop keeps its
three cycles. The flow went on to the clock tree and routing with the same
RTL (``runs/signoff_1ghz_first.rst``).
