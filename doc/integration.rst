.. ----------------------------------------------------------------------------
.. integration.rst -- Skipjack-KLE notes for chip integration
.. ----------------------------------------------------------------------------

##############################
Skipjack-KLE Integration Notes
##############################

==============
1. The block
==============

Skipjack-KLE is one flat hard block on the ASAP7 kit with M8, M9, V7 and V8
removed from the stack. Signals and supplies use M1 to M7, and nothing of the
block is drawn above M7. The chip carries eight copies, one per compute die
partition. The fabric clock comes in two grades, 800 MHz and 1.0 GHz. One
layout, with one set of pins and one outline, serves both grades, and the
chip picks the grade by the constraints that it times the copies with
(section 5). The figures in these notes come from the release run of
``runs/release_1_0.rst`` unless a row names another run, and every figure that
rests on the SRAM macros' typical-only views is marked as an estimate.

======================
2. Outline and grids
======================

The outline and the grids that a copy's placement must respect are given in
the following table.

================================  ==========================================================
Item                              Value
================================  ==========================================================
Die                               233.28 x 194.40 µm (45,349.6 µm²), exactly 1.2 to 1
Core                              228.96 x 190.08 µm, 2.16 µm inside the die
Rows                              704 rows of 0.27 µm, site asap7sc7p5t (0.054 µm)
Width in track pitches            6,480 of 36 nm (M3), 4,860 of 48 nm (M5)
Height in macro-grid steps        90 of 2.16 µm
Orientation                       N only (section 3)
Origin                            On the chip's 30 µm feed grid, x a multiple of 90 µm
================================  ==========================================================

=========
3. Pins
=========

All 1,303 signal pins sit on the south edge, on M3 and M5 alternately, in the
order of ``flow/pin_order.txt`` from west to east, every bus in ascending bit
order. The track origins of the block are those of the kit (M3 at 9 nm on a
36 nm pitch, M5 at 12 nm on a 48 nm pitch, both from the die's lower left
corner). A copy whose origin lies on a multiple of 90 µm in x has every pin on
the chip's tracks when the chip keeps the kit's track origins at its own
origin, since 90 µm is a whole number of both pitches.

A copy mirrored about its vertical axis keeps VDD on the VDD feed lines
(section 4), but puts every M3 pin 18 nm and every M5 pin 24 nm off the
tracks that the unmirrored copies use. A shift of the origin cannot bring
both layers back on track, because it would have to be 18 nm modulo 36 nm
and 24 nm modulo 48 nm at once, and the two pitches share a factor of 12 nm
that does not divide the 6 nm between the offsets. Every copy is therefore
placed unmirrored. The chip-level read-back of ``runs/handoff_views.rst``
shows both cases.

===========
4. Supply
===========

The chip grid feeds each copy on M7. The block's M7 straps are the power pins
of its LEF abstract. With the die width W = 233.28 µm and the offset
a = (W mod 30) / 2 = 11.64 µm, VDD straps lie at x = 11.64 + 30i µm
(i = 0 to 7) and VSS straps at x = 26.64 + 30i µm (i = 0 to 6), each 0.544 µm
wide and running the height of the core. The feed points lie on them at
y = 15 + 30j µm (j = 0 to 5). A copy whose origin sits on the chip's 30 µm
grid therefore needs the chip's VDD lines at 11.64 µm and its VSS lines at
26.64 µm past a multiple of 30 µm.

The power of the block at SS, in functional mode with the activity of the
bench's workload run (1,885.6 ns of traffic at the full launch rate) in the
800 MHz grade, is given in the following table. The supply is 0.63 V at SS, and one supply
feeds every cell and macro, so both rails carry the same current.

================================  ============  ========================================
Item                              Value         Note
================================  ============  ========================================
Total                             62.3 mW       estimate, macros as below
Supply current, VDD and VSS       98.9 mA       each rail
Standard cells                    13.5 mW       clock tree 4.2, registers 5.6, logic 3.8
Leakage, standard cells           2.1 mW        included above
Nine SRAM macros                  48.8 mW       estimate
Static drop in the block, VDD     1.92%         12.1 mV at the tracker macro
Static drop in the block, VSS     2.13%         13.4 mV at the tracker macro
================================  ============  ========================================

Sign-off counts each SRAM macro at its Liberty power plus the 3 mW per
macro of the Specification, section 10.1, because the macros' views hold
typical figures only. The macros are given in the following table, in mW.

=========================================  ==================  =======  ========
Macro                                      Type                Liberty  Counted
=========================================  ==================  =======  ========
``u_packet_ring.u_ring_a.u_macro``         fakeram7_64x256     2.55     5.55
``u_packet_ring.u_ring_b.u_macro``         fakeram7_64x256     2.42     5.42
``u_line_staging.u_stage_lo.u_macro``      fakeram7_64x256     2.60     5.60
``u_line_staging.u_stage_hi.u_macro``      fakeram7_64x256     2.39     5.39
``u_slot_store.u_slot_0.u_macro``          fakeram_256x128     2.42     5.42
``u_slot_store.u_slot_1.u_macro``          fakeram_256x128     2.46     5.46
``u_slot_store.u_slot_2.u_macro``          fakeram_256x128     2.33     5.33
``u_slot_store.u_slot_3.u_macro``          fakeram_256x128     2.35     5.35
``u_tracker.u_tracker_mem.u_macro``        fakeram7_256x32     2.30     5.30
=========================================  ==================  =======  ========

The static drop is computed from ideal sources at the 48 VDD and 42 VSS feed
points of section 4 and is held to 3% per rail at SS. The block uses at most
2.13% of it at 800 MHz and 2.35% at 1.0 GHz, so 0.65% of the supply is left
inside the block's own limit.
The drop of the chip grid up to the feed points is not part of the block's
figure and comes on top of it. A chip budget for the static drop from the
bumps to the cells must therefore leave at least 2.35% of the supply for the
block.

===========
5. Clocks
===========

Both clocks enter at the east end of the south edge and are asynchronous to
each other. ``clk_se`` runs at 1.0 GHz, and ``clk_fab`` at 800 MHz or
1.0 GHz by grade. Both grades are signed off on the same layout, pins and
outline, each with its own functional constraints, which are given with the
other constraints of the two grades in the following table.

=======================  ==========================================  ==========================================
Item                     800 MHz grade                               1.0 GHz grade
=======================  ==========================================  ==========================================
``clk_fab`` period       1.25 ns                                     1.000 ns
``clk_se`` period        1.00 ns                                     1.00 ns
Functional constraints   ``constraints/skipjack_kle_func.sdc``       ``constraints/skipjack_kle_1ghz_func.sdc``
Shift constraints        ``constraints/skipjack_kle_shift.sdc``      ``constraints/skipjack_kle_shift.sdc``
Shift clocks             10 ns on both                               10 ns on both
Setup uncertainty        38 ps ``clk_fab``, 30 ps ``clk_se``         38 ps ``clk_fab``, 30 ps ``clk_se``
Hold uncertainty         10 ps                                       10 ps
Crossing bound           800 ps                                      800 ps
=======================  ==========================================  ==========================================

The crossing bound is a maximum delay on every path between the two clocks,
in both directions, with the clock latency left out, and the hold of those
paths is not checked. It keeps two changes of a Gray pointer in order with
the register spread of both clocks (Specification, section 7.1.2). Releases
1.0 and 1.1 were signed off with 1,000 ps. The reset pins keep their maximum
delay of 1,000 ps in both grades. The port budgets of both grades are given
in section 6.

The ``clk_fab`` tree of the layout meets the spread targets of the
Specification, section 7.1.3, at SS and TT and in shift mode, and misses the
one at FF by 1.0 ps. Its insertion meets the targets at SS and TT and lies
0.3 ps over the one at FF. The ``clk_se`` tree meets both kinds of target.
The insertion delay of the release 3.4 tree from the port to the clock pins
of the registers, in functional mode, is given in the following table with
the spread between the earliest and the latest register, the mean arrival at
the port registers that sign-off's port skew check gives, and the worst slew
at a clock pin. The figures come from the ``make signoff`` of release 3.4
(run record of release 3.4).

=======  ======  ==================  ======  ============  ===============
Clock    Corner  Registers           Spread  Port mean     Worst pin slew
=======  ======  ==================  ======  ============  ===============
clk_fab  SS      394.3 to 436.8 ps   42.5    392.8 ps      51.5 ps
clk_fab  TT      305.2 to 340.0 ps   34.8    305.2 ps      39.3 ps
clk_fab  FF      257.2 to 290.3 ps   33.0    258.2 ps      36.9 ps
clk_se   SS      322.3 to 331.1 ps   8.8     305.2 ps      36.9 ps
clk_se   TT      250.5 to 259.2 ps   8.7     238.1 ps      28.2 ps
clk_se   FF      212.4 to 221.1 ps   8.7     202.5 ps      26.6 ps
=======  ======  ==================  ======  ============  ===============

The earliest ``clk_fab`` registers are one gated group of the resolver's
``pickup_buffer[1]`` fields, and the latest the materializer's
``descriptor_fields``. Without them 98% of the registers lie within 22.8 ps
at FF. In shift mode, where the gates pass the clock unconditionally, the
spread at SS is 39.7 ps.

The nine SRAM macros are clocked ahead of the registers around them, at
328.0 to 363.9 ps at SS, 257.9 to 287.1 ps at TT and 220.7 to 246.7 ps at
FF. The register and macro figures are late arrivals with the constraints'
derates of 5% on cells and wires (10% on the macros), from the project's
clock report on the sign-off parasitics. The mean arrival, from which the
port delays are counted (Specification, section 7.1.1), is taken on another
basis. It is the mean over the rising-edge registers of each arrival midway
between its early and its late value, with the macros and clock gates left
out, and the register nearest it at every corner is the reference pin of the
port delays. It therefore lies about 5% below the late arrivals of the table
(Design Review, finding G9). In shift mode the insertion is
the same, and the chip must run both clocks at 10 ns during shift. The
chip's own clock skew between copies is not limited by the block, since
every port is timed against the copy's own mean arrival.

=================
6. Port budgets
=================

The block is timed with every input arriving and every output required at
the budgets of the following table, measured from the mean arrival of the
port's clock at the block's registers, with a BUFx4_ASAP7_75t_L driver and a
10 fF load on every port. Each budget applies to the input and the output
delay alike. The ``clk_fab`` interfaces keep the same share of the period in
both grades, and the ``clk_se`` interfaces keep their times. The chip owns
the rest of each path. Minimum input and output delays are 0, so the chip
must deliver no input earlier than the mean clock arrival plus its own hold
margin.

=======================  ============  ===========  ======  =============  =============
Interface                Ports         Clock        Share   800 MHz        1.0 GHz
=======================  ============  ===========  ======  =============  =============
Packet stream            ``pkt_*``     ``clk_fab``  40%     500 ps         400 ps
AXI read address         ``axi_ar*``   ``clk_fab``  44%     550 ps         440 ps
AXI read data            ``axi_r*``    ``clk_fab``  40%     500 ps         400 ps
AHB-Lite                 ``ahb_*``     ``clk_fab``  54.4%   680 ps         544 ps
Dispatch                 ``disp_*``    ``clk_se``   45%     450 ps         450 ps
Completion               ``cmpl_*``    ``clk_se``   40%     400 ps         400 ps
Other ports              all others    own clock    40%     500 or 400 ps  400 ps
Scan shift, every port   all           both                 3.0 ns         3.0 ns
=======================  ============  ===========  ======  =============  =============

The other ports are the scan ports, timed against the clock of their chain,
and ``scan_en`` and ``test_mode``, timed against both clocks. At 800 MHz they
get 500 ps against ``clk_fab`` and 400 ps against ``clk_se``.

Six timing models are handed off, functional and shift at SS, TT and FF.
One set serves both grades, because the models hold no period or budget.
Every arc of a budget port counts from the block's clock port and already
holds the block's clock tree, so the chip adds only its own tree up to that
port. The arcs are set so that the chip, timing a model with the budgets of
this section counted from the clock port plus the mean arrival of section 5,
gets the slack of flat timing of the routed block. The flat timing launches
an input from the late arrival of the register nearest the mean for setup and
from its early arrival for hold, and each arc holds that offset. The delay
arcs carry no derate of their own, so the chip's cell derates of 5% must
apply to them, and the check arcs already hold the block's.

The largest differences between a model and flat timing of the release
layout, model slack less flat slack, are given in ps in the following table.
They come from ``make compare-models`` on the views of release 3.1 (run
record of release 3.1, section 7), with the 800 MHz constraints; the
1.0 GHz constraints give the same figures. The reset column covers the
reset pins' rows, to the outputs that they gate and to the registers that
they reach. A positive difference is optimistic.

=====  ======  ==================  ==================  ==================
Mode   Corner  Budget setup        Budget hold         Reset pins
=====  ======  ==================  ==================  ==================
func   SS      +0.75 to -6.29      +0.42 to -2.25      -0.01 to -16.84
func   TT      +0.72 to -3.98      +0.16 to -1.03      -0.02 to -10.50
func   FF      +0.53 to -3.34      +0.05 to -3.45      -0.02 to -8.91
shift  SS      +0.75 to -20.86     +0.42 to -18.57     -0.23 to -107.48
shift  TT      +0.72 to -16.83     +0.16 to -15.15     -0.05 to -86.98
shift  FF      +0.53 to -5.17      +0.05 to -4.91      -0.03 to -74.63
=====  ======  ==================  ==================  ==================

No model is more than 2 ps optimistic at a budget port, or more pessimistic
than the register spread target of its corner (Specification, section
7.1.3), so the chip needs no margin of its own at the block's ports. In
shift the last column covers every register and clock gate that the reset
pins reach.

The reset pins have arcs of their own in every model: a combinational arc to
each output that the pin gates (``pkt_ready``, ``axi_arvalid`` and
``axi_rready`` for ``rst_fab_n``, ``disp_valid`` and ``cmpl_ready`` for
``rst_se_n``, and ``ahb_hreadyout`` in shift), and a check against each clock
for the registers that it reaches. The models cannot state the maximum delay
of the reset pins, which leaves the clock latency out, so the chip must apply
it as the block's constraints do, 1,000 ps from each reset pin in both grades
and 10,000 ps in shift. The check arcs hold the latest early clock arrival at
any register of the block (395.9 ps for ``clk_fab`` at SS in release 2.1,
before the tree of release 3.0) and read right
only under that maximum delay. Timed so, no reset row of a model is
optimistic against flat timing.

===========
7. Resets
===========

``rst_fab_n`` (fabric side, also the AXI and AHB reset) and ``rst_se_n``
(dispatch side) are active low and asserted asynchronously. Each must stay low
for at least 10 ns with both clocks running, which is 8 ``clk_fab`` cycles at
800 MHz. At power-up
both must be low together for at least 10 ns. Any overlap of the two counts as
both together, and the dispatcher and every running kernel must then be reset
too. A reset of one domain that falls less than 4 ``clk_fab`` cycles after the
other pin rises counts as overlapping it, and the dispatcher and every running
kernel must then be reset as well. After ``rst_fab_n`` alone ``pkt_ready``
rises within 24 ``clk_fab`` cycles, and after ``rst_se_n`` alone traffic resumes within 24 ``clk_se``
cycles. The behaviour of each port under each reset is given in the Interface
Specification, section 9, and the state that each reset clears in the
Specification, section 7.6.

After a reset of one domain alone, the slots of launches that had not
completed are held until their old completions arrive or software releases
them through RELEASE (Interface Specification, section 7, rule 6, and section
8.8).

==================
8. Scan and test
==================

The block is full scan with 16 chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 13 are clocked by ``clk_fab`` and chains 14 and 15
by ``clk_se``. ``scan_en`` selects shift and is the test enable of every clock
gate, and ``test_mode`` makes both internal resets follow their pins. In
functional mode every ``scan_out`` is held at 0. Shift is timed at 10 ns on
both clocks with 3.0 ns on every port.

The chains of release 3.4 hold 20,868 scan flip-flops. Their lengths and
polarity, as the scan shift check traced and flushed them in the routed 3.4
netlist, are given in the following table. A chain inverts when its
flip-flops and inverters add up to an odd number, because the kit's scan
flip-flop has only an inverting output.

===================  =======  ======  =========
Chains               Clock    Length  Inverting
===================  =======  ======  =========
0, 3, 7, 10          clk_fab  1,439   yes
1, 2, 4, 5, 6, 8,    clk_fab  1,440   no
9, 11, 12, 13
14, 15               clk_se   356     no
===================  =======  ======  =========

``build/flow/scan_chains.txt`` gives the length, first and last flip-flop of
every chain. A full flush of the longest chain takes 1,440 shift
cycles, 14.4 µs at 10 ns.
The shift check holds both reset pins high and ``test_mode`` at 1 while it
shifts, and no other setting was simulated. Capture is not simulated
(Netlist Checks, section 6).

===================
9. Software rules
===================

Software and the dispatcher must keep the rules of the Interface
Specification, section 7. They bound the launches in the block, order a
kernel's packets before its completion, give every dispatched launch one
completion event, align the pointers, fix the read attributes while launches
run, state how held slots are released after a reset of one domain, reset the
dispatcher with both block resets, and keep ``ahb_hready`` high during reset.

==============
10. Hand-off
==============

``make handoff`` builds the views of the following table into
``build/handoff`` from the routed database of release 3.4, after ``make
signoff``. The views of earlier releases are built from their commits
(README, section Releases).

================  ==============================================================
View              Contents
================  ==============================================================
GDS               Merged layout on the seven-layer stack
LEF abstract      Outline, signal pins, M7 supply straps as power pins, obstructions on M1 to M7
Timing models     Functional and shift at SS, TT and FF, each from its own run, with the
                  arcs of section 6. The folder ``models`` holds each model as first
                  written and the figures that its arcs were moved by
Netlists          Routed netlist, and a power-aware copy for LVS
Parasitics        One SPEF per corner
Constraints       Functional constraints of both grades and shift constraints, as signed off,
                  and each less its driving cells, as the models are written and compared
Pin order         ``flow/pin_order.txt``, checked against the abstract
Stack             The stack script and the technology files it derives
================  ==============================================================

=================
11. Release 1.1
=================

Release 1.1 adds one register, HELD_SLOTS at offset 0x3C, which gives the
number of slots held after a reset of one domain (Interface Specification,
section 8.9). It is made as an ECO on the routed layout of release 1.0, so
nothing else changes for the chip. The views of the two releases compare as
given in the following table.

=====================  ============================================================================
View                   Release 1.1 against release 1.0
=====================  ============================================================================
Outline, die area      The same
Pins and pin order     The same: all 1,305 pins of the abstract and of the layout have the same
                       shapes and places (``make compare-abstracts``), and sign-off's frozen check
                       keeps ports, pin shapes, pin order, outline and every release cell's place
Supply straps          The same
Timing models          Regenerated. The read data of ``ahb_hrdata[8:0]`` passes one more gate,
                       and the largest model-against-flat difference at a budget port is 27.9 ps
                       at SS (29.2 ps in release 1.0)
Netlist, parasitics    Regenerated, with the added cells and the rerouted nets
Scan chains            Chains 2, 3, 4, 6 and 7 are longer by the 37 new flip-flops
                       (``scan_chains.txt`` of the 1.1 layout)
Software               HELD_SLOTS is readable, and rules 1 and 6 use it on release 1.1 only
=====================  ============================================================================

The copies at chip level pass the hand-off read-back with the 1.1 views: the
eight unmirrored copies put every supply shape on the grid and every signal
pin on track, and the model comparison passes at every corner
(``make check-handoff compare-models``). The reset pins keep the model
differences of release 1.0, 365.9 ps at SS in the functional model and
-3,439.2 ps in the shift model, which chapter 6 lists.

=================
12. Release 2.0
=================

Release 2.0 is a new layout of the release 1.1 function that serves both
grades of ``clk_fab``. The chip floorplan needs no change. Its views compare
with those of release 1.1 as given in the following table.

=====================  ============================================================================
View                   Release 2.0 against release 1.1
=====================  ============================================================================
Outline, die area      The same
Pins and pin order     The same: all 1,305 pins of the abstract and of the layout have the same
                       shapes and places as in the views built from release 1.1's commit
                       (``make compare-abstracts``)
Supply straps          The same grid and feed points
Constraints            ``skipjack_kle_func.sdc`` for 800 MHz and ``skipjack_kle_1ghz_func.sdc``
                       for 1.0 GHz, with the crossing bound at 800 ps in both (section 5)
Timing models          Regenerated from the new layout. They hold no period, so one set
                       serves both grades
Netlist, parasitics    Regenerated. Every cell is placed anew
Scan chains            Restitched: 16 chains, 14 on ``clk_fab`` and 2 on ``clk_se``
Resets                 The valid and ready outputs now fall with the reset pins themselves
                       (Specification, section 7.2), and these paths are timed under the
                       reset pins' maximum delay of 1,000 ps
=====================  ============================================================================


=================
13. Release 2.1
=================

Release 2.1 keeps the RTL and the layout of release 2.0, so the GDS, abstract,
netlist, parasitics, pin order and constraints equal those of release 2.0,
and the chip needs no change to place it. ``make compare-abstracts`` finds all
1,305 pins and the outline of the 2.0 views built from commit ``cbb640a``
equal. The timing models change, as given in the following table.

=====================  ============================================================================
View                   Release 2.1 against release 2.0
=====================  ============================================================================
Timing models          Functional and shift models at SS, TT and FF, where release 2.0 had the
                       shift model at SS only. Each is at most 0.6 ps optimistic against flat
                       timing at a budget port and never at a reset row (section 6)
Reset arcs             Arcs from each reset pin to the outputs that it gates and checks into the
                       reset synchronizers are in the models. The maximum delay of 1,000 ps on
                       the reset pins is still applied by the chip (section 6)
Margin                 The 30 ps of input margin that release 2.0 asked for is no longer needed
=====================  ============================================================================

=================
14. Spare cells
=================

The layout carries spare cells for a later metal-only fix.
The placement stage adds them after global placement, and detailed placement
legalizes them with the logic (``flow/spare_cells.tcl``, settings in
``flow/settings.tcl``). Their number is 1% of the logic cells counted at that
point, in clusters of 20: 760 spares in 38 clusters for the 75,403 logic
cells of release 3.4, with 38 tie cells besides (740 in 37 clusters in
release 3.0, and 720 in 36 clusters on the 36-tag netlist where they were
first placed, run record of the spare cells).
The masters are the LVT
ones of each kind that the block's own logic uses most, as given in the
following table.

=======================  ===========  =====  ==================================
Master                   Per cluster  Total  Kind
=======================  ===========  =====  ==================================
``INVx1_ASAP7_75t_L``    3            114    inverter
``BUFx4_ASAP7_75t_L``    2            76     buffer
``AND2x2_ASAP7_75t_L``   2            76     two-input gate
``NOR2x1_ASAP7_75t_L``   2            76     two-input gate
``OR2x2_ASAP7_75t_L``    1            38     two-input gate
``NAND2x1_ASAP7_75t_L``  1            38     two-input gate
``AND3x1_ASAP7_75t_L``   1            38     three-input gate
``OR3x1_ASAP7_75t_L``    1            38     three-input gate
``AO21x1_ASAP7_75t_L``   1            38     AND-OR gate
``AO32x1_ASAP7_75t_L``   1            38     AND-OR gate
``AOI21x1_ASAP7_75t_L``  1            38     AOI gate
``OAI21x1_ASAP7_75t_L``  1            38     OAI gate
``AO22x1_ASAP7_75t_L``   1            38     multiplexer, with a spare inverter
``SDFHx1_ASAP7_75t_L``   2            76     scan flip-flop, on no chain
``TIELOx1_ASAP7_75t_L``  1            38     tie of the cluster
=======================  ===========  =====  ==================================

The kit has no multiplexer cell, and the block's logic uses none: AO22x1
with one of the cluster's inverters on the select makes a 2:1 multiplexer.

Each cluster holds all the masters of the table within about 4 x 2 µm. 28
clusters spread evenly over the standard-cell area, kept 3 µm clear of the
macro halos and of the soft blockages of the two channels, and 10 more lie
near the centroid of the cells of each unit where a fix is most likely, a
quarter of the clusters shared evenly by the units in the order below, 8 µm
apart, in die coordinates: four at ``u_resolver`` (x 157 µm, y 37 to 61 µm, in the channel
between the staging macros, since the centroid at x 166, y 51 µm falls on
``stage_hi``), three at ``u_tracker`` (x 45 to 53 µm, y 121 to 129 µm) and
three at ``u_registers`` (x 217 to 225 µm, y 69 to 77 µm). The flow
writes the centre of every cluster to ``build/flow/spare_cells.txt``.

Every input of a cluster, the flip-flops' clock, data, scan input and scan
enable included, is tied low by the cluster's ``TIELOx1``, and every output is
open. The gates, ties and tie nets are dont_touch, so repair neither resizes
nor removes them nor buffers a tie net, and every stage that repairs checks
that all 760 stand as created. The flip-flops are not dont_touch, since the clock tree builder
stops on a dont_touch register. Their clocks hang on the tie, so no clock
tree reaches them, and they lie on no scan chain: the chains of section 8
hold the functional scan flip-flops alone. Every
instance, tie and tie net is named ``spare_NN_*``, with NN the cluster, and
the project's checks that count scan flip-flops leave out ``spare_*`` by
name alone.

=================
15. Release 3.0
=================

Release 3.0 is a new layout of both grades from new RTL, on the outline,
pins and pin order of release 2.1. ``make compare-abstracts`` finds the
pins and outline of its abstract equal to those of the 2.0 views, which
release 2.1 kept byte for byte. The changes that the chip sees are given in
the following table.

=====================  ============================================================================
Item                   Release 3.0 against release 2.1
=====================  ============================================================================
Read tags              ``READ_TAGS`` is 45, where it was 36: ``axi_arid`` takes the values 0 to
                       44, up to 45 reads are outstanding, and the READ_TAGS register reads 45
                       (Interface Specification, sections 4.1 and 8.2). The interconnect must
                       accept 45 outstanding reads of this block. The tags are sized so that an
                       80 ns memory, 80 cycles at 1.0 GHz, still allows one launch every 4
                       cycles (Specification, sections 5.1 and 5.2)
Launch rate            3.36 to 3.53 cycles at a 64-cycle trip and 3.68 to 3.72 cycles at an
                       80-cycle trip over ten seeds, in both grades
Size                   68,652 synthesized cells (66,238 in release 2.1), 78,960 placed
                       cells with the spares
Spare cells            740 in 37 clusters for metal-only fixes (section 14)
Clock trees            New trees of BUFx8 and BUFx12f alone, with the insertion and register
                       arrivals of section 5, within their targets at every corner
Views                  New GDS, abstract, netlist, parasitics and timing models; the
                       constraints are unchanged
=====================  ============================================================================

On the views of release 3.0, ``make check-handoff`` and ``make check-stack``
pass, ``make compare-abstracts`` finds the 1,305 pins and the outline equal
to those of the 2.0 views, and ``make compare-models`` passes all nine runs
with the bounds of release 2.1, at most 0.74 ps optimistic at a budget port
(``disp_data[149]`` at SS) and never at a reset row (section 6).

=================
16. Release 3.1
=================

Release 3.1 adds CONTROL bit 1, ``serial_build`` (Interface Specification,
section 8.3), as a metal-only ECO of the routed release 3.0 layout. Eleven
of the 740 spare cells of section 14 make the register, its read data and
the start wait in the materializer. Every cell of release 3.0 keeps its
master and place, the fill is unchanged, and the outline, pins and pin order
are those of release 3.0, so the chip floorplan needs no change and only
metal and via masks are made again. The changes that the chip sees are given
in the following table.

=====================  ============================================================================
Item                   Release 3.1 against release 3.0
=====================  ============================================================================
Function               CONTROL bit 1 reads and writes ``serial_build``, 0 after a fabric reset.
                       At 0 the block is release 3.0 cycle for cycle, as proved by
                       ``make serial-zero-proof``. At 1 one launch is built at a time
                       (Specification, section 4.6.1)
Launch rate at 1       About 6 cycles a flagged launch and 4.5 cycles an unflagged one, not
                       judged against the launch goals, which hold with the bit at 0
Cells and places       Unchanged. The spare flip-flop ``spare_12_SDFHx1_0`` takes the name
                       ``u_registers.control_serial_build$_SDFFE_PP0P_``
Scan                   Chain 4 is one flip-flop longer (1,439) and now inverts (section 8)
Masks                  M2 to M7 and V1 to V6 change. M1 and every layer below it are unchanged
Views                  New GDS, DEF, netlist, parasitics and timing models, with the same
                       abstract pins and outline. The constraints are unchanged
=====================  ============================================================================

The masks to be made again, from ``make eco-masks`` (the GDS of both
releases flattened and compared layer by layer), are given in the following
table. Every other layer of the kit's layer map is equal in both releases,
among them well, fin, gate, active, the local interconnects, V0 and M1.

=========  ==========  ============================
Layer      GDS         Area of the difference (µm²)
=========  ==========  ============================
M2         20/0        1.044
V1         21/0        0.057
V2         25/0        0.098
M3         30/0        3.118
V3         35/0        0.079
M4         40/0        4.861
V4         45/0        0.041
M5         50/0        2.132
V5         55/0        0.029
M6         60/0        7.399
V6         65/0        0.054
M7         70/0        6.177
=========  ==========  ============================

The spare cells used are given in the following table, with their places in
die coordinates. Each was taken as the free spare of its kind nearest the
tap that it serves (``eco/serial_build.tcl``), and the ECO writes the list
to ``build/eco/flow/spare_usage.txt``.

======================  ==================================  ========  ================  ==========================================
Spare                   Name in release 3.1                 Kind      Place (µm)        Function
======================  ==================================  ========  ================  ==========================================
``spare_12_SDFHx1_0``   ``u_registers.control_serial_``     SDFHx1    148.80, 61.42     the register, on the ``clk_fab`` leaf of
                        ``build$_SDFFE_PP0P_``                                          ``control_enable``, scan chain 4
``spare_12_INVx1_2``    unchanged                           INVx1     148.47, 60.88     the bit in true polarity
``spare_12_BUFx4_1``    unchanged                           BUFx4     148.85, 60.34     the bit to the materializer
``spare_12_BUFx4_0``    unchanged                           BUFx4     148.47, 60.34     the register's scan output
``spare_36_AO32x1_0``   unchanged                           AO32x1    149.47, 53.05     next state, written as
                                                                                        ``control_arcache[0]`` is
``spare_34_NOR2x1_1``   unchanged                           NOR2x1    154.39, 68.72     word bit 0 and the bit
``spare_34_AND3x1_0``   unchanged                           AND3x1    152.23, 69.25     word bits 3:1 at 0
``spare_34_AND2x2_1``   unchanged                           AND2x2    153.58, 68.98     word 1 in the register map
``spare_34_AO21x1_0``   unchanged                           AO21x1    153.20, 69.25     CONTROL bit 1 into the last OR of
                                                                                        ``ahb_hrdata[1]``
``spare_00_NAND2x1_0``  unchanged                           NAND2x1   115.99, 89.23     either build entry busy
``spare_19_AO21x1_0``   unchanged                           AO21x1    161.14, 93.28     the wait, in place of ``status_fresh``
                                                                                        at the head decision
======================  ==================================  ========  ================  ==========================================

729 spares are left on their ties: 110 INVx1, 72 BUFx4, 73 AND2x2, 73
NOR2x1, 37 OR2x2, 36 NAND2x1, 36 AND3x1, 37 OR3x1, 35 AO21x1, 36 AO32x1,
37 AOI21x1, 37 OAI21x1, 37 AO22x1 and 73 SDFHx1. Every cluster keeps its
full recipe except the five of the following table, which gives what each
has left. ``build/eco/flow/spare_left.txt`` lists every cluster.

==========  =======================================  ===================================================
Cluster     Place (µm)                               Left of its 20 cells
==========  =======================================  ===================================================
spare_12    spread, 149, 61                          15: no BUFx4, 2 INVx1, 1 SDFHx1
spare_34    ``u_registers``, 153, 69                 16: no AND3x1 or AO21x1, 1 AND2x2, 1 NOR2x1
spare_36    ``u_registers``, 149, 53                 19: no AO32x1
spare_00    spread, 117, 89                          19: no NAND2x1
spare_19    spread, 161, 93                          19: no AO21x1
==========  =======================================  ===================================================

The three clusters at ``u_registers`` keep both their flip-flops, and the
third of them, ``spare_35``, its whole recipe, so a second register bit of
this unit can be made in the same way.

=================
17. Release 3.2
=================

Release 3.2 mends three faults of release 3.1 and is a new layout of both
grades on the outline, pins and pin order of release 3.0. ``make
compare-abstracts`` finds the pins and outline of its abstract equal to
those of the 3.0 views, which release 3.1 kept. Every mask is made again. The changes that the chip and its software see
are given in the following table.

=====================  ============================================================================
Item                   Release 3.2 against release 3.1
=====================  ============================================================================
Failed launches        A failed child with an accepted link always decrements its own parent,
                       also when a failed launch without a link follows it (Specification,
                       section 4.8)
RELEASE                A write acts only while fewer than 256 clears have begun since the last
                       read of RELEASE, and after both resets together only after a read
                       (Interface Specification, section 8.8). Software that follows rule 6
                       reads the count first and needs no change
Resets                 Each internal reset reaches the logic one edge after its synchronizer,
                       through a registered copy. The ports still fall with the pins, and a
                       transfer held on the AHB port after ``rst_fab_n`` rises is completed at
                       most four ``clk_fab`` edges after the pin, where it was three.
                       Release 3.3 gives three again (section 18)
Size                   69,490 synthesized cells (68,652 in release 3.1), 80,000 placed cells
                       with the spares (78,960)
Spare cells            760 in 38 clusters, none used (section 14)
Scan                   16 chains of 20,867 flip-flops (section 8)
Clock trees            New trees, with the insertion and register arrivals of section 5
Views                  New GDS, DEF, abstract, netlist, parasitics and timing models. The
                       constraints are unchanged
=====================  ============================================================================

On the views of release 3.2, ``make check-handoff`` and ``make
check-stack`` pass, ``make compare-abstracts`` finds the 1,305 pins and the
outline equal to those of the 3.0 views, and ``make compare-models`` passes
all nine runs, at most 0.41 ps optimistic at a budget port
(``disp_data[39]`` at TT) and never at a reset row (section 6).

=================
18. Release 3.3
=================

Release 3.3 mends two faults of release 3.2 and is a new layout of both
grades on the outline, pins and pin order of release 3.0. Every mask is made
again. The changes that the chip and its software see are given in the
following table.

=====================  ============================================================================
Item                   Release 3.3 against release 3.2
=====================  ============================================================================
RELEASE                A read opens a release window only when none is open, and every write
                       closes it, so reads of RELEASE between steps a and c of rule 6, by any
                       agent, no longer let a count read before 256 later clears act. Only the
                       software that releases may write RELEASE between those steps (Interface
                       Specification, section 8.8). Software that follows rule 6 needs no change
Resets                 Each internal reset ends at the same edge as its synchronizer again. A
                       transfer held on the AHB port after ``rst_fab_n`` rises is completed at
                       most three ``clk_fab`` edges after the pin, as in release 3.1, and
                       ``axi_rready`` rises after the third edge (Interface Specification,
                       section 8.7). ``cmpl_ready`` returns one ``clk_se`` edge earlier after
                       ``rst_se_n`` than in release 3.2
Size                   69,214 synthesized cells (69,490 in release 3.2), 81,407 placed cells
                       with the spares and 3,400 hold cells (80,000 and 2,592)
Spare cells            760 in 38 clusters, none used (section 14)
Scan                   16 chains of 20,868 flip-flops (section 8)
Clock trees            New trees, with the insertion and register arrivals of section 5. The
                       ``clk_fab`` register spread misses its targets at SS and TT
Views                  New GDS, DEF, abstract, netlist, parasitics and timing models. The
                       constraints are unchanged
=====================  ============================================================================

On the views of release 3.3, ``make check-handoff`` and ``make
check-stack`` pass, ``make compare-abstracts`` finds the 1,305 pins and the
outline equal to those of the 3.0 views, and ``make compare-models`` passes
all nine runs, at most 0.64 ps optimistic at a budget port
(``disp_data[62]`` at SS) and never at a reset row (section 6).

=================
19. Release 3.4
=================

Release 3.4 mends one fault of release 3.3 and is a new layout of both
grades on the outline, pins and pin order of release 3.0. Every mask is made
again. The changes that the chip and its software see are given in the
following table.

=====================  ============================================================================
Item                   Release 3.4 against release 3.3
=====================  ============================================================================
RELEASE                Both resets together, power-up included, leave the release window open
                       with its count of clears at 256, so a count read before them never acts
                       after them, whatever reads of RELEASE follow. The first write after both
                       resets is ignored and closes the window, so the first release after them
                       takes the steps of rule 6 twice (Interface Specification, section 8.8).
                       Software that follows rule 6 needs no change, since it reads HELD_SLOTS
                       after each write and starts again while a slot is held
Size                   69,054 synthesized cells (69,214 in release 3.3), 81,324 placed
                       cells with the spares and 3,141 hold cells (81,407 and 3,400)
Spare cells            760 in 38 clusters, none used (section 14)
Scan                   16 chains of 20,868 flip-flops (section 8)
Clock trees            New trees, with the insertion and register arrivals of section 5. The
                       ``clk_fab`` register spread meets its targets at SS and TT and misses
                       the one at FF by 1.0 ps, and its insertion is 86 ps shorter at SS. The
                       ``clk_se`` insertion is 92 ps longer at SS (331.1 ps, within its target
                       of 360 ps), for a cause that was not examined
Views                  New GDS, DEF, abstract, netlist, parasitics and timing models. The
                       constraints are unchanged
=====================  ============================================================================

On the views of release 3.4, ``make check-handoff`` and ``make
check-stack`` pass, ``make compare-abstracts`` finds the 1,305 pins and the
outline equal to those of the 3.0 views, and ``make compare-models`` passes
all nine runs, at most 0.99 ps optimistic at a budget port
(``disp_data[177]`` at SS) and never at a reset row (section 6).
