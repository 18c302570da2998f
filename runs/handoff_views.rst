..
   ---------------------------------------------------------------------------
   handoff_views.rst -- hand-off views of the routed block and their checks
   ---------------------------------------------------------------------------

======================================
Hand-off views of the routed block
======================================

1. Views
========

``make handoff`` writes the views of the routed block into ``HANDOFF_DIR``
(``build/handoff`` by default). The figures below come from the views of the
release layout (``release_1_0.rst``), whose ``final.def`` has the SHA-256
``138aea2a79eb0b79...``, and the views listed in the following table were
written from it.

=====================================  ==================================================================
File                                   Contents
=====================================  ==================================================================
``skipjack_kle.gds``                   merged layout, a copy of ``final.gds``
``skipjack_kle.lef``                   abstract, 233.28 x 194.40 um, 1,303 signal pins, VDD and VSS on M7
``skipjack_kle_{func,shift}_*.lib``    timing models: functional at SS, TT and FF, shift at SS
``skipjack_kle.v``                     netlist of the routed database, without fill and taps
``skipjack_kle_pwr.v``                 the same with supply connections, for LVS
``SS.spef``, ``TT.spef``, ``FF.spef``  parasitics of the routed wires
``skipjack_kle_{func,shift}.sdc``      constraints as signed off
``skipjack_kle_*_views.sdc``           the same less ``set_driving_cell``, as read for the models
``pin_order.txt``                      south edge pin order
``stack/``                             the stack script and the six technology files it derives
=====================================  ==================================================================

The abstract blocks M1 to M7 over the whole die, because the block is routed
densely on every layer and the chip routes around it. Its signal pins lie at
y = 0, 652 on M3 and 651 on M5. VDD has eight straps on M7 at x = 11.64 to
221.64 um and VSS seven at x = 26.64 to 206.64 um, as the feed rule of the
Specification, section 9.4, places them.

The three parasitics files are extracted from the routed database by the
views run, with the kit's rules after the stack's RC values, as the ECO stage
extracts. The rules hold one process model, so the three corners share one
extraction.

Each model is written in a run of its own, from the routed database, the
corner's Liberty and the parasitics. The constraints are read without their
driving cells. The functional SS model came out byte for byte the same with
and without them, so the router does not count the clock driver into the
arcs, and the lines are left out all the same. The router warns that the
model leaves out exceptions with ``-through`` or ``-to``, which covers the
hold false paths between the two clocks.

The strap check on the copied GDS found no shape on the removed layers::

    M8  80/0: 0 shapes
    M9  90/0: 0 shapes
    V7  75/0: 0 shapes
    V8  85/0: 0 shapes
    strap check: pass

That check reads datatype 0 only. A count over every datatype of the GDS
found no shape on layers 75, 80, 85 or 90.

The run times on four threads are given in the following table.

=======================================  ============
Step                                     Time (s)
=======================================  ============
Abstract, netlists and extraction        5
Functional model at SS, TT and FF        8, 8, 7
Shift model at SS                        7
``make check-handoff``, ``check-stack``  under 2 each
=======================================  ============

2. Chip-level read-back
=======================

``make check-handoff`` reads the seven-layer technology LEF, the cell LEFs,
the abstract and the four models into a chip of 1,080 x 420 um with the
stack's tracks. Eight copies stand in two rows at y = 0 and 210 um, in
columns 270 um apart at x = 0, 270, 540 and 810 um. The chip's VDD lines lie
at x = 11.64 + 30i um and its VSS lines 15 um east of them. The check also
holds the abstract's pins against the pin order and each model.

With the second and the fourth column mirrored (MY,
``tests/cases/handoff_mirrored.txt``), the check fails. Every supply strap
meets its line, and the abstract, the pin order and the models agree, but
each mirrored copy has all of its signal pins off track::

    1303 signal pins in the abstract, 1303 in the pin order, 0 out of order
    model skipjack_kle_func_SS: 1303 pins, 0 abstract pins missing, 0 not in the abstract
    u_0  R0  at (   0.000,    0.000):    0 supply shapes off the grid,    0 signal pins off track
    MISS u_1 ahb_haddr[0] on M3 at 289.251 um is off its track
    MISS u_1 ahb_haddr[11] on M5 at 288.036 um is off its track
    u_1  MY  at ( 270.000,    0.000):    0 supply shapes off the grid, 1303 signal pins off track
    check handoff: FAIL, 12 misses, 5212 shapes off the grid or off track

The die width of 233.28 um is a whole number of M3 pitches (6,480 of 36 nm)
and of M5 pitches (4,860 of 48 nm). Mirroring therefore moves a pin at track
offset 9 nm on M3 to 27 nm, and one at 12 nm on M5 to 36 nm, half a pitch
off in both cases. A move along the 30 um supply grid cannot take this back,
since 30 um is a whole number of M5 pitches and a multiple of 12 nm on M3.
So on the supply grid a mirrored and an unmirrored copy never share one set
of chip tracks, whatever the tracks' offsets. The feed rule keeps the
supplies symmetric, but the pin tracks are not. The copies are therefore
placed unmirrored (Integration Notes, section 3), which is the default of
the check.

With all eight copies unmirrored at the same positions, the check passes::

    u_0  R0  at (   0.000,    0.000):    0 supply shapes off the grid,    0 signal pins off track
    ...
    u_7  R0  at ( 810.000,  210.000):    0 supply shapes off the grid,    0 signal pins off track
    check handoff: pass

``make check-handoff-selftest`` places u_2 at x = 545 um, 5 um off the
supply grid (``tests/cases/handoff_off_grid.txt``). The check fails on it,
as it must::

    MISS u_2 VDD strap at x = 766.640 um is off the chip's VDD lines
    u_2  R0  at ( 545.000,    0.000):   15 supply shapes off the grid, 1303 signal pins off track
    check_handoff fails on the copy off the grid, as it must

The three placements gave the results in the following table.

==============================  ==========================  ======================================  ======
Placement                       Supply shapes off the grid  Signal pins off track                   Result
==============================  ==========================  ======================================  ======
All copies unmirrored           0                           0                                       pass
Two columns mirrored            0                           1,303 on each mirrored copy             FAIL
u_2 moved 5 um east (bad case)  15 on u_2                   1,303 on u_2                            FAIL
==============================  ==========================  ======================================  ======

3. Timing models against flat timing
====================================

``make compare-models`` times the routed block flat, from the same
constraints and parasitics as the model, and then the model alone in a chip
netlist with the same constraints. The model's clock pins sit at the clock
ports, so its slacks are moved by the flat mean clock arrival (406.31 ps for
``clk_fab`` and 318.94 ps for ``clk_se`` at SS). That puts the port budgets
at the mean arrival, as the constraints define them. Each port's worst setup
and hold slack is compared, and a difference is the model's slack less the
flat one. No port is missing from any model, and every port that is timed
flat is timed in the model. 110 functional and 94 shift ports are untimed in
both, for example ``ahb_haddr[0]``, ``ahb_hresp`` and the test controls
held by case analysis.

The largest differences are given in the following table, in ps.

=====  ======  ===================  ==================  =========================
Mode   Corner  Setup, budget ports  Hold, budget ports  Setup, reset ports
=====  ======  ===================  ==================  =========================
func   SS      +29.24               +29.24              +365.15 (``rst_fab_n``)
func   TT      +21.22               +21.22              +283.73 (``rst_fab_n``)
func   FF      +17.79               +17.79              +239.44 (``rst_fab_n``)
shift  SS      +29.24               +29.24              -3,439.06 (``rst_fab_n``)
=====  ======  ===================  ==================  =========================

At the inputs the model is optimistic at both checks by the same amount,
up to 29.2 ps at SS. The flat timing launches the input budgets from the
reference register's late arrival for setup and from its early arrival for
hold, and the model has only the mean. The outputs agree within 10.7 ps at
SS, 7.5 ps at TT and 6.2 ps at FF.

The reset ports have only a maximum delay that leaves the clock latency out.
The model's checks hold the latency in them, so in functional mode the model
reads those paths about one insertion delay optimistic. In shift mode the
model has an arc from ``rst_fab_n`` through the asynchronous clears to
``axi_rready``, which the flat timing does not follow, and its slack
against the 10,000 ps bound is 3,439 ps lower.

The models' arcs carry no derate of their own, so the chip's derates must
apply to them. On an earlier layout, with the model cell's derate set to
1.0, the setup difference at ``axi_rready`` rose from +9.3 to +52.8 ps at
SS. That trial was not repeated on the release layout.

4. Stack script
===============

``make check-stack`` runs the stack script on copies of the six kit files it
reads, in a temporary folder, and compares what it writes with
``build/stack``::

    asap7.lydrc              identical
    asap7.lyp                identical
    asap7.lyt                identical
    asap7_tech_7layer.lef    identical
    make_tracks.tcl          identical
    setRC.tcl                identical
    check_stack: pass, the derived stack equals build/stack

5. Open items
=============

The following items were not checked or remain open:

* Mirrored copies have every signal pin off the chip's tracks (section 2),
  so every copy is placed unmirrored.
* The power-aware netlist has not been run through LVS at chip level.
* The abstract has not been routed to at chip level, so pin access through
  its full-die blockage is untried.
* The flat timing of section 3 is the router's, and was not compared with
  the sign-off timer. The three corners' parasitics are one extraction.
* Shift models at TT and FF were not built.
* The abstract's pin positions were checked against the pin order and the
  tracks, not against the DEF.
