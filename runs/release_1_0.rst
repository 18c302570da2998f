..
   ---------------------------------------------------------------------------
   release_1_0.rst -- sign-off and release runs of release 1.0
   ---------------------------------------------------------------------------

==============================
Release 1.0 sign-off
==============================

1. Full sign-off
================

Release 1.0 is commit ``00254a9``. ``make signoff SIGNOFF_ARGS=--record``
ran from a clean clone of that commit on 8 threads and took 44.6
minutes. Synthesis, the flow to GDS, the sign-off command in both modes at
every corner and the project's own checks all ran, and every step passed::

   SIGNOFF PASS skipjack_kle: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   SCAN PASS
   four-state-check: pass in 1.6 s
   5 passed, 0 failed

The record check wrote its figures to ``runs/signoff.csv``, which is
committed with this record. The lock check had no locked limits beside the
clean clone to compare with, and reports not applicable there. The layout is
that of commit ``f1afcf3``, and a sign-off run of the same layout (the same
``final.def``, SHA-256 ``138aea2a79eb0b79...``) before the bench's held-slot
step compared its figures with those of run 4 and passed the record check
within its tolerances.

The main figures are given in the following table.

================================  ==============================================
Figure                            Release run
================================  ==============================================
Setup slack, SS                   +135.0 ps (functional), +6,469.5 ps (shift)
Hold slack, FF                    +3.6 ps in both modes
Static drop, SS                   VDD 1.92% (12.1 mV), VSS 2.13% (13.4 mV),
                                  both at the tracker macro
Power, workload at SS             60.6 mW, 48.6 mW of it in the macros
Synthesized cells                 64,781
Placed cells, cell area           73,491, 12,674.7 µm²
Utilization, final                57.6%
Wire length, vias                 756,965 µm, 864,350
DRC, router violations            0 judged markers, 0
Clock pin slew, TT                33.9 ps at registers (sign-off's check)
Port skew, SS                     17.8 ps (clk_fab), 4.1 ps (clk_se)
Lines, branches covered           99.1%, 98.9%
Mutants caught                    29 of 30, 20 of 20 in control logic
================================  ==============================================

The only surviving mutant is 25, equivalent to the RTL by reading (testbench
README, section 7). The deck's 60,815 markers in rules that stock blocks
also break are not judged by sign-off. The hold slack of 3.6 ps at FF is the
smallest margin of the release. The flow's own timing read +8.1 ps at FF
after its ECO stage, and sign-off reads 4.5 ps less on its own
extraction.

2. Release run
==============

``signoff run signoff/skipjack_kle.toml --release --out
build/signoff_release`` ran once on the same build after ``make signoff``,
with the release bars, under which nothing may be open. It took 29.7
minutes and ended::

   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Its report marks the run as a release run and lists no check as not run.
The record check compared its 20 items with the figures that the full run
had just written, and all passed. Every figure of section 1 came out the
same, among them setup +135.0 ps, hold +3.6 ps, VSS drop 2.13% and the
mutant scores.

3. Project checks
=================

The project's own checks of what sign-off does not measure gave the results
of the following table, on the release build.

==========================  ============================================  ======
Check                       Result                                        Status
==========================  ============================================  ======
Removed layers              no shape on M8, M9, V7 or V8                  pass
Strap shares                M6 20.4%, M7 4.6% (limit 25% each)            pass
Utilization                 57.61% final, 73,491 cells                    pass
SLVT share                  4.47% of cells (limit 28%)                    pass
Clock report                both modes, three corners                     pass
Scan shift check            16 chains, no wrong or unknown bit (10.1 s)   pass
Four-state check            every control output known (1.6 s)            pass
Hold cells by class         2,793: scan 541, ports 1,631, macros 0,       --
                            logic 621, at a margin of 8 ps
==========================  ============================================  ======

The hold cells were counted by ``scripts/hold_classes.tcl`` on the release
database. Against the first layout's 16,749 cells at a margin of 3 ps
(``closure_hold_ir.rst``), the scan links fell from 11,138 to 541 and the
macro pins from 2,494 to 0. The input ports keep the largest class, because
their minimum input delay of 0 counts from the mean clock arrival.

4. Clocks
=========

The project's clock report on the sign-off parasitics gave the figures of the
following table in functional mode. Insertion is the late arrival at the
register clock pins, with the constraints' derates, and the spread is its
range. Shift mode gives the same tree at 10 ns.

=======  ======  ==================  ======  =================  ==============  ==============
Clock    Corner  Registers (ps)      Spread  Macros (ps)        Worst clock     Worst tree pin
                                                                pin slew
=======  ======  ==================  ======  =================  ==============  ==============
clk_fab  SS      409.8 to 449.4      39.5    317.9 to 352.7     51.7 ps         62.4 ps
clk_fab  TT      312.7 to 343.1      30.4    248.3 to 271.0     46.5 ps         60.2 ps
clk_fab  FF      259.5 to 288.3      28.9    210.4 to 226.5     44.3 ps         61.4 ps
clk_se   SS      340.3 to 351.3      11.1    --                 33.8 ps         36.0 ps
clk_se   TT      261.8 to 268.9      7.1     --                 24.3 ps         24.9 ps
clk_se   FF      217.7 to 224.7      7.0     --                 20.5 ps         21.2 ps
=======  ======  ==================  ======  =================  ==============  ==============

Every clock pin is under sign-off's 60 ps at TT with at least 13.5 ps to
spare, the tracker's clock gates included. The worst tree pin of
``clk_fab`` is the input of ``clkbuf_leaf_0__021490_``, a leaf buffer of the
tree behind the clock gate of the dispatch FIFO's first entry. The tree
builder drove it and one more leaf buffer east of the slot store's fourth
macro from a branch buffer west of it, and the router took that net round
the macro. That pin is 17.4 ps over the 45 ps the tree aims at, and it stays
open. Run 4 had 65.1 ps at the clock buffer of the same macro, which commit
``f1afcf3`` removed by sizing the macro taps. The ``clk_fab`` spread of
39.5 ps at SS is over the tree's skew bound of 25 ps, and sign-off's own
skew figure is 34.6 ps. Setup and hold close with it.

In shift mode the report leaves the registers behind the clock gates
untimed (16,789 of ``clk_fab``, 640 of ``clk_se``), because the router's
timer passes no edge through a clock gate whose test enable is held at 1.
Sign-off times them, and its clock checks passed in shift mode.

5. Hand-off views
=================

``make handoff``, ``make check-handoff``, ``make check-handoff-selftest``,
``make compare-models`` and ``make check-stack`` ran on the release build,
and ``check_handoff.tcl`` ran once more with the mirrored placement of
``tests/cases/handoff_mirrored.txt``. Their results are given in
``handoff_views.rst``, and in short in the following table.

=================================  ===========================================================  ======
Read-back                          Result                                                       Status
=================================  ===========================================================  ======
Views (``make handoff``)           every view written, no shape above M7 in any datatype         pass
Eight copies, unmirrored           0 supply shapes off the grid, 0 pins off track               pass
One copy 5 µm off the grid         15 straps and 1,303 pins off, fails as it must               pass
Mirrored columns                   1,303 pins off track on each mirrored copy                   FAIL
Models against flat timing         budget ports within 29.2 ps (SS), 21.2 (TT), 17.8 (FF)       pass
Stack script on a clean kit copy   six files identical                                          pass
=================================  ===========================================================  ======

The mirrored case fails, as ``handoff_views.rst`` explains, so every copy is
placed unmirrored.

6. Not checked
==============

The following were not run on the release: LVS of the power-aware netlist at
chip level, a chip-level route to the abstract's pins, timing of the chip
with the models against the sign-off timer, and shift models at TT and FF.
The SRAMs' power and timing views are typical only, so the power, the drop
and every path through a macro are estimates.
