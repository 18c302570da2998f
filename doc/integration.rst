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
partition. The figures in these notes come from the release run of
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

RELEASE_POWER_TABLE

===========
5. Clocks
===========

RELEASE_CLOCK_TABLE

=================
6. Port budgets
=================

The block is timed with every input arriving and every output required at
the budgets of the following table, measured from the mean clock arrival at
the block's registers, with a BUFx4_ASAP7_75t_L driver and a 10 fF load on
every port. The chip owns the rest of each path. Minimum input and output
delays are 0, so the chip must deliver no input earlier than the mean clock
arrival plus its own hold margin.

=======================  ============  =============  =============
Interface                Ports         Input          Output
=======================  ============  =============  =============
Packet stream            ``pkt_*``     500 ps         500 ps
AXI read address         ``axi_ar*``   550 ps         550 ps
AXI read data            ``axi_r*``    500 ps         500 ps
Dispatch                 ``disp_*``    450 ps         450 ps
Completion               ``cmpl_*``    400 ps         400 ps
AHB-Lite                 ``ahb_*``     680 ps         680 ps
Other ports              all others    40% of period  40% of period
Scan shift, every port   all           3.0 ns         3.0 ns
=======================  ============  =============  =============

RELEASE_MODEL_NOTE

===========
7. Resets
===========

``rst_fab_n`` (fabric side, also the AXI and AHB reset) and ``rst_se_n``
(dispatch side) are active low and asserted asynchronously. Each must stay low
for at least 8 ``clk_fab`` cycles (10 ns) with both clocks running. At power-up
both must be low together for at least 10 ns. Any overlap of the two counts as
both together, and the dispatcher and every running kernel must then be reset
too. After ``rst_fab_n`` alone ``pkt_ready`` may rise within 24 ``clk_fab``
cycles, and after ``rst_se_n`` alone traffic resumes within 24 ``clk_se``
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

RELEASE_SCAN_TABLE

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
``build/handoff`` from the final routed database, after ``make signoff``.

================  ==============================================================
View              Contents
================  ==============================================================
GDS               Merged layout on the seven-layer stack
LEF abstract      Outline, signal pins, M7 supply straps as power pins, obstructions on M1 to M7
Timing models     Functional at SS, TT and FF, shift at SS, each from its own run
Netlists          Routed netlist, and a power-aware copy for LVS
Parasitics        One SPEF per corner
Constraints       Functional and shift constraints as signed off
Pin order         ``flow/pin_order.txt``, checked against the abstract
Stack             The stack script and the technology files it derives
================  ==============================================================
