..
   ---------------------------------------------------------------------------
   signoff_1ghz_first.rst -- first routed layouts at the 1.0 GHz grade
   ---------------------------------------------------------------------------

=====================================
First sign-off at the 1.0 GHz grade
=====================================

1. Run g1
=========

The placed design of ``runs/placement_1ghz.rst`` was taken through the clock
tree, routing and the timing ECO stage (``make gds``) and judged by
``signoff run signoff/skipjack_kle_1ghz.toml``. The tree stage first stopped
on the slot store's first macro, for which no tree net lay within 80 µm with
a clock lead of 0 to 40 ps, because the tree of the new netlist has 16 to 17
levels. The reach and the window now widen once, to 120 µm and 80 ps, where
the first search finds nothing.

The run ended SIGNOFF FAIL with 25 checks passed. Setup, hold, bench,
coverage, mutants, equivalence, crossings, DRC and LVS passed. The failures
are given in the following table.

==========  ==================================================================  ============================
Check       Report                                                              Cause
==========  ==================================================================  ============================
electrical  ``slew/func/SS: 11 pins over; worst scan_en_buffer_2_47/A 0.3601   Scan enable tree
            ns (at most 0.32)``, also at TT and in shift
power       ``the workload test=workload runs clk_fab at 1.25 ns, and the mode  One design file for both
            func signs it off at 1 ns``                                         grades
ir          ``the workload's power is not known``                               Follows from power
record      ``runs/signoff.csv has no row for skipjack_kle_1ghz``               First run of the grade
==========  ==================================================================  ============================

Setup slack at SS was +51.6 ps, on the path from ``ahb_hready`` to
``u_registers.data_word[9]``, and hold slack at FF +5.1 ps.

2. Fixes
========

The bench and the power workload ran ``clk_fab`` at 1.25 ns, because sign-off
takes the period of the bench from the design file. The 1.0 GHz
configuration now has its own design file, ``design_1ghz.json``, with
``clk_fab`` at 1.000 ns. The bench then failed three runs at that period,
which the RTL fix of commit ``d12216c`` mended (testbench README, section 9).

Both modes hold ``scan_en`` by case analysis, so repair never buffers the
scan enable tree, whose upper nets span up to half the core. The fixes were
tried in turn on layouts g2 to g5, each judged by sign-off's electrical check.

======  =====================================================  =============================================
Layout  Change                                                 Electrical check
======  =====================================================  =============================================
g1      Tree of BUFx4 with 24 loads a net, as before           11 pins over at SS, worst 360.1 ps
g2      BUFx12f above the first level                          2 pins over at FF, worst 322.0 ps
g3      8 loads a net above the first level                    scan output gates 359.6 ps at SS, level 3
                                                               inputs 330.9 ps at FF
g4      The tree repaired with ``scan_en`` free after          ``scan_out_gate_3/B`` 361.3 ps at SS, since
        placement                                              the gates move to their pins with the tree
g5      The same repair again after the scan order of the      pass, 13 of 13
        tree stage
======  =====================================================  =============================================

3. Clock tree
=============

The project's clock report on g4 gave the ``clk_fab`` register spread just
over its targets (Specification, section 7.1.3) at every corner, and two
macro clock pins over the 60 ps slew limit at TT. Three attempts followed,
each judged by the report on sign-off's parasitics of the 1.0 GHz grade.

=============================================  ==========  ==========  ==========  ==================
Layout                                         SS spread   TT spread   FF spread   Worst pin slew, TT
=============================================  ==========  ==========  ==========  ==================
Targets                                        50          38          32          60
g4, tree as built                              51.5        38.8        32.5        60.6
g5, builder bound 15 ps, macro buffer at 0.7   52.5        37.9        32.6        50.8
g6, tree evened out after the build            50.4        36.4        30.1        50.7
=============================================  ==========  ==========  ==========  ==================

Figures are in ps. The macro clock buffer now stands at 70% of the way from
its tree cell to the macro pin, which took the macro pins from 60.6 to
50.8 ps. The builder's skew bound had no effect (attempt 1): at 15 ps the
builder kept the tree of the 25 ps bound, since it reserves 44 ps for
legalizing and routing. Evening out the built tree with a bound of 20 ps
(attempt 2) left SS 0.4 ps over its target. The earliest registers are those
of the slot store on free branches (375.9 ps at SS on g5) and the latest
those behind the clock gate of the resolver's tag entry 6 (428.4 ps), so the
spread comes from gated branches balanced against free ones. Attempt 3
evens out the trees once more on the routed, extracted wires, in the timing
ECO stage. Its result is given with the release run.

Setup slack at SS was +45.7 ps on g4, +61.8 ps on g5 and +42.4 ps on g6, and
hold slack at FF +5.7, +3.9 and +4.9 ps. g2 to g6 were built from the
netlist of commit ``64d4062``.
