..
   ---------------------------------------------------------------------------
   spare_cells.rst -- the layout run that first placed the spare cells
   ---------------------------------------------------------------------------

=====================================
Spare cells in the layout
=====================================

1. Run
======

The flow of commit ``afdd3ee``, whose spare cells came in with commit
``0423205``, ran from synthesis of the release 2.1 RTL (``READ_TAGS`` 36)
to the finished layout with ``make synth finish FLOW_THREADS=4 THREADS=4``
(synthesis, then the stages from the floorplan on, 2 minutes 0 seconds for
the stages). For comparison the flow of commit ``3d82694``, the last without
spares, ran the same netlist to the finished layout in a copy of its tree
(2 minutes 17 seconds). Timing is the flow's own against the 1.0 GHz
constraints, with SS for setup and FF for hold, and was not signed off.

2. Spares
=========

Global placement left 71,611 logic cells, taps, macros and fill aside, so
1% of them makes 36 clusters of 20 spares: 720 spares and 36 ties. 27
clusters were spread evenly over the cell area and 3 went to the centroid
of each of ``u_resolver`` (8,538 cells about x 173.1, y 56.0 µm, which lies
on the ``stage_hi`` macro), ``u_tracker`` (4,082 cells about x 46.4,
y 124.2 µm) and ``u_registers`` (322 cells about x 201.5, y 75.1 µm). The
masters and their counts are those of the Integration Notes, section 14.

Detailed placement moved each cluster by at most 0.5 µm from the centre
that the flow chose, and left the centres of its cells within 4.0 x 1.9 µm.
The clusters as finished are given in the following table, in die
coordinates, with the spread of their cells' centres.

==========  ===========  ======  ======  ===========
Cluster     Placed by    x µm    y µm    Cell spread
==========  ===========  ======  ======  ===========
spare_00    spread        112.8    89.2  2.6 x 0.8
spare_01    spread        224.8   169.1  2.6 x 0.8
spare_02    spread        212.8    20.9  3.1 x 1.1
spare_03    spread         20.8   177.2  2.6 x 0.8
spare_04    spread         20.8     9.0  2.6 x 0.8
spare_05    spread        100.8   173.1  2.6 x 0.8
spare_06    spread        204.8    93.0  4.0 x 1.4
spare_07    spread         20.9    93.0  3.1 x 1.4
spare_08    spread        148.7    17.0  3.4 x 1.1
spare_09    spread        160.8   157.0  3.4 x 1.6
spare_10    spread         68.8     9.0  3.4 x 1.6
spare_11    spread         56.8   133.1  3.2 x 1.4
spare_12    spread        148.8    61.0  3.2 x 1.1
spare_13    spread         44.9    69.2  2.6 x 0.8
spare_14    spread        100.8   129.1  2.9 x 1.4
spare_15    spread        216.8    57.0  3.0 x 1.9
spare_16    spread        216.8   125.0  3.0 x 1.1
spare_17    spread         20.8   125.0  3.1 x 1.4
spare_18    spread        180.9     9.0  3.2 x 1.6
spare_19    spread        160.8    93.1  3.2 x 1.1
spare_20    spread         56.8   173.1  3.6 x 1.1
spare_21    spread         64.8    97.0  2.7 x 1.1
spare_22    spread        192.8   169.1  2.6 x 0.8
spare_23    spread        196.8   133.1  2.8 x 1.1
spare_24    spread         44.9    25.0  3.2 x 1.4
spare_25    spread        104.7    12.9  3.0 x 1.4
spare_26    spread         24.8   153.0  3.0 x 1.4
spare_27    u_resolver    156.8    57.0  2.8 x 1.1
spare_28    u_resolver    156.8    49.2  2.6 x 0.8
spare_29    u_resolver    156.8    65.1  3.4 x 1.4
spare_30    u_tracker      44.9   125.0  2.7 x 1.4
spare_31    u_tracker      52.9   125.0  2.8 x 1.4
spare_32    u_tracker      44.8   117.0  3.4 x 1.1
spare_33    u_registers   200.8    76.9  2.8 x 1.1
spare_34    u_registers   204.9    69.0  2.8 x 1.4
spare_35    u_registers   208.8    76.9  3.5 x 1.9
==========  ===========  ======  ======  ===========

The picture ``runs/layout_spare_cells.png`` (``make picture`` of this run)
shows each cluster as a magenta diamond.

3. Repair and clock trees
=========================

The stage check after placement, clock trees, routing and ECO found all
720 spares as created each time: the recipe in every cluster, gates and
ties dont_touch, the flip-flops not, every input on its cluster's tie and
every output open. In the finished layout 684 spares and ties are
dont_touch, the 72 flip-flops are not, and the 36 tie nets are dont_touch.

The clock tree log shows 19,084 sinks on ``clk_fab`` and 713 on ``clk_se``,
as without spares: the spare flip-flops, clocked by their ties, are no
sinks, and no clock buffer or hold cell lies on any spare pin. The tree
builder stopped on nothing (no ODB-0370). Repair warned 14 times over the
stages that the 36 ties hold too many pins and were left so (RSZ-9918),
since they are dont_touch. The scan reorder of the clock tree stage left
the 19,791 functional scan flip-flops in 16 chains.

The layouts with and without spares compare as given in the following
table.

=================================  ================  ==============
Figure                             Without spares    With spares
=================================  ================  ==============
Setup after placement, SS          +73.2 ps          +47.4 ps
Setup after clock trees, SS        +4.2 ps           +37.3 ps
Hold after clock trees, FF         +8.0 ps           +8.1 ps
Setup after ECO, SS                +9.9 ps           +12.1 ps
Hold after ECO, FF                 +8.1 ps           +8.1 ps
Hold cells                         2,632             2,492
Cells after ECO, taps included     82,180            82,711
=================================  ================  ==============

The spares take 85.6 µm² with their ties. Their effect on timing is
within the run-to-run spread of the flow.

4. Checks
=========

On this run ``make ci-place`` was clean (``ci checks on 6_1_global_place:
clean``, ``check_floorplan: every floorplan and scan target met``), ``make
ci-early`` ended SIGNOFF PARTIAL with its 5 checks passed, ``make ci-equiv``
found the placed netlist with its spares EQUIVALENT to the RTL, and ``make
scan-check NETLIST=build/flow/final.v`` and ``make four-state-check
NETLIST=build/flow/final.v`` passed. The checks of commit ``3d82694`` fail
on it: ``check_floorplan`` with 73 misses, ``ci_checks`` with ``There are
72 unclocked register/latch pins`` and the scan trace with ``72 scan
flip-flops are on no chain``. Each of the three checks, which now leave out
``spare_*`` by name, fails on a functional flip-flop wired as a spare, as
given in the following table.

===============================  ==========================================================
Target                           Failing line
===============================  ==========================================================
``check-unchained-selftest``     ``MISS 1 scan flip-flops are on no chain``
``ci-unclocked-selftest``        ``FAULT check_setup: 1 unclocked register/latch pins
                                 besides 72 of spare cells, first
                                 u_registers.clear_active_q$_DFF_P_/CLK``
``scan-check-selftest``          ``FAULT 1 scan flip-flops are on no chain, first
                                 u_registers.clear_active_q$_DFF_P_``
===============================  ==========================================================

``make scan-check`` without ``NETLIST`` fails once the clock tree stage has
run, with and without spares: it traces the netlist of the placed database
against ``build/flow/scan_chains.txt``, which the scan reorder of that stage
rewrites.

5. Release 3.0
==============

The layout of release 3.0 (commit ``54dfdef``, ``make signoff`` from a clean
checkout) counts 74,064 logic cells after global placement, so 1% makes 37
clusters: 740 spares, 74 of them scan flip-flops, and 37 ties. 28 clusters
are spread and 3 lie at the cell centroid of each of ``u_resolver`` (9,591
cells about x 171.2, y 51.3 µm, on the ``stage_hi`` macro, so the clusters
stand in the channel beside it), ``u_tracker`` (4,082 cells about x 45.4,
y 127.8 µm) and ``u_registers`` (322 cells about x 153.3, y 64.0 µm). The
centres that the flow chose are given in the following table, copied from
``build/flow/spare_cells.txt`` of that build; detailed placement then
legalizes each cluster about its centre. Every stage check after placement,
clock trees, routing and ECO found all 740 as created.

==========  ===========  ======  ======
Cluster     Placed by    x µm    y µm
==========  ===========  ======  ======
spare_00    spread        117.2    89.2
spare_01    spread        225.2   169.2
spare_02    spread        213.2    21.2
spare_03    spread         17.2   177.2
spare_04    spread         21.2     9.2
spare_05    spread        101.2   173.2
spare_06    spread        205.2    93.2
spare_07    spread         21.2    93.2
spare_08    spread        149.2    17.2
spare_09    spread        161.2   157.2
spare_10    spread         69.2     9.2
spare_11    spread         53.2   113.2
spare_12    spread        149.2    61.2
spare_13    spread         49.2    73.2
spare_14    spread        101.2   129.2
spare_15    spread        217.2    57.2
spare_16    spread        217.2   125.2
spare_17    spread         21.2   121.2
spare_18    spread        181.2     9.2
spare_19    spread        161.2    93.2
spare_20    spread         53.2   177.2
spare_21    spread         77.2    89.2
spare_22    spread        193.2   169.2
spare_23    spread        197.2   133.2
spare_24    spread         45.2    25.2
spare_25    spread        105.2    13.2
spare_26    spread         25.2   149.2
spare_27    spread         61.2   145.2
spare_28    u_resolver    157.2    53.2
spare_29    u_resolver    157.2    45.2
spare_30    u_resolver    157.2    61.2
spare_31    u_tracker      45.2   129.2
spare_32    u_tracker      45.2   121.2
spare_33    u_tracker      53.2   129.2
spare_34    u_registers   153.2    69.2
spare_35    u_registers   145.2    69.2
spare_36    u_registers   149.2    53.2
==========  ===========  ======  ======
