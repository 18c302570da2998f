..
   ---------------------------------------------------------------------------
   release_2_0.rst -- release 2.0, one layout for both clk_fab grades
   ---------------------------------------------------------------------------

===============================
Release 2.0
===============================

1. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``d8b6341``, with the
locked limits and bench beside the checkout, on 8 threads, and took
79 minutes. It synthesized the release 1.1 function with the reset
fix of commit ``d12216c``, built one layout against the 1.0 GHz constraints,
ran the sign-off command of both grades on it side by side with
``--record``, and then the project's own checks. Every step passed::

   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   strap check pass, SLVT 5.61 %, clock report pass, scan shift pass,
   four-state check pass
   5 passed, 0 failed

The lock check compared all three locked files in both runs. The record
check wrote the figures of both configurations to ``runs/signoff.csv``.
Commit ``cbb640a`` differs from ``d8b6341`` only in the make rule that
builds the release 1.1 views, whose sub-make had taken the flow's exported
settings.

``signoff run --release`` of both configurations then ran on the same
build:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skipjack_kle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skipjack_kle_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs compared the locked files and reproduced every recorded
figure of the ``make signoff`` run. They ran side by side and took about
61 minutes.

2. Both grades against release 1.1
==================================

Release 1.1 at 800 MHz (``runs/release_1_1_eco.rst``) and release 2.0 in
both grades compare as given in the following table. The 2.0 columns come
from the run of section 1 and differ only where the period enters.

=================================  =====================  =====================  =====================
Figure                             1.1, 800 MHz           2.0, 800 MHz           2.0, 1.0 GHz
=================================  =====================  =====================  =====================
Setup slack, SS, functional        +51.4 ps               +136.2 ps              +14.4 ps
Setup slack, SS, shift             +6,469.3 ps            +6,454.4 ps            +6,454.4 ps
Hold slack, FF, both modes         +3.6 ps                +2.2 ps                +2.2 ps
Worst setup path, functional       ``data_word[1]`` to    ``rst_fab_n`` to       ``axi_arready`` to
                                   ``ahb_hrdata[4]``      ``axi_arvalid``        ``queue_count[6]``
Worst hold path, FF                --                     ``reg_parent_slot``    the same
                                                          to a slot generation
``clk_fab`` insertion, SS          409.8 to 449.4 ps      407.8 to 455.7 ps      the same
``clk_fab`` spread, SS, TT, FF     39.5, 30.4, 28.9 ps    48.0, 33.0, 28.2 ps    the same
``clk_se`` spread, SS, TT, FF      11.1, 7.1, 7.0 ps      7.6, 7.0, 7.3 ps       the same
Hold cells, input ports apart      2,797, 1,631           2,632, 1,767           the same
Placed cells                       73,764                 75,241                 the same
Cell area, utilization             12,716.4 µm², 57.70%   12,838.8 µm², 57.98%   the same
SLVT share                         4.46%                  5.61%                  the same
Power, workload at SS              60.64 mW               60.47 mW               67.90 mW
Static drop, VDD                   1.92% (12.1 mV)        1.91% (12.1 mV)        2.11% (13.3 mV)
Static drop, VSS                   2.13% (13.4 mV)        2.13% (13.4 mV)        2.35% (14.8 mV)
DRC, judged and stock markers      0, 61,003              0, 58,357              the same
Launch interval, bench             3.797 cycles           3.797 cycles           3.812 cycles
Completion interval, bench         1.291 cycles           1.291 cycles           1.039 cycles
=================================  =====================  =====================  =====================

The 1.1 hold cells are those of release 1.0 (2,795, 1,631 of them at the
input ports) and the 2 that its ECO added. In release 2.0 the 2,632 hold
cells are 483 on scan links, 1,767 at input ports, 11 at macro pins and 371
between registers (``make hold-classes``). The input ports keep the largest
class, because their minimum input delay of 0 counts from the mean clock
arrival. The power at 1.0 GHz is 12% above that at 800 MHz, less than the
25% of the clock ratio, because the macros' fixed 3 mW each and the leakage
(2.75 mW) do not scale. Power and drop rest on the SRAMs' typical-only views
and are estimates.

The worst setup path at 1.0 GHz runs from ``axi_arready`` at its budget of
440 ps into the count and the clock gate enables of the resolver's read-2
queue. At 800 MHz the path from ``rst_fab_n`` to ``axi_arvalid`` comes
first, under the reset pins' maximum delay of 1,000 ps, since the reset fix
of commit ``d12216c`` gates the valid and ready outputs with the pin.

The bench ran every run at the period of each grade, and the two phase runs
at their own periods in both, as the first line of each log shows (1.0 GHz
configuration):

.. code-block:: text

   NOTE run workload, seed 1, READ_TAGS 36, clk_fab 1.000 ns
   NOTE run reset_se, seed 1, READ_TAGS 36, clk_fab 1.000 ns
   NOTE run completion,reset_se,reset_both, seed 1, READ_TAGS 36, clk_fab 0.996 ns
   NOTE run reset_fab, seed 1, READ_TAGS 36, clk_fab 1.004 ns

Coverage reached 99.0% of lines and 98.7% of branches, and the mutants check
caught 30 of 30 mutants and 20 of 20 control mutants, with one more proved
equivalent and mutants 15, 18 and 25 set aside by its rule, in both grades.

3. Clock trees
==============

The project's clock report on the sign-off parasitics gave the figures of
the following table in functional mode. The spreads meet their targets at
every corner (Specification, section 7.1.3), and every clock pin is under
60 ps at TT.

=======  ======  ==================  ======  ======  ==========  ===========
Clock    Corner  Registers           Spread  Target  Insertion   Pin slew
                                                     target
=======  ======  ==================  ======  ======  ==========  ===========
clk_fab  SS      407.8 to 455.7 ps   48.0    50      450         43.5 ps
clk_fab  TT      315.6 to 348.5 ps   33.0    38      345         35.2 ps
clk_fab  FF      264.6 to 292.7 ps   28.2    32      290         32.9 ps
clk_se   SS      277.7 to 285.4 ps   7.6     50      360         38.4 ps
clk_se   TT      211.9 to 219.0 ps   7.0     38      275         31.6 ps
clk_se   FF      175.3 to 182.6 ps   7.3     32      230         28.6 ps
=======  ======  ==================  ======  ======  ==========  ===========

The ``clk_fab`` insertion is over its target by 5.7 ps at SS, 3.5 ps at TT
and 2.7 ps at FF. It is a listed miss after the three attempts of
``runs/signoff_1ghz_first.rst`` (a tighter builder bound, evening out after
the build, and evening out on the routed wires), none of which aimed at the
insertion itself. The report gives it beside the target and does not fail
on it, since the port budgets count from the mean arrival and the spread,
which sets the cost in setup and hold, meets its targets. Evening out on the
routed wires changed nothing on ``clk_fab``: its rounds were undone, because
the step counts the clock gates' early branches as skew (179.5 ps).

4. Hand-off
===========

``make handoff`` wrote the 2.0 views, and their read-backs passed.
``make release-1-1-views`` built the views of release 1.1 from commit
``774dc6b`` in a clone under the build folder, and ``make
compare-abstracts`` compared the two abstracts and layouts::

   compare abstracts: 1305 abstract pins, 1305 layout pins, 0 differences

Its own case, one pin moved by a track, fails as it must. ``make
check-handoff`` passes with eight unmirrored copies, and fails as it must
on a copy off the grid. ``make compare-models`` passes: the largest
difference between model and flat timing at a budget port is 27.3 ps at SS
(``axi_rdata[23]``). The reset pins' model differences are larger than in
release 1.1 (-815.0 ps at SS in the functional model at ``rst_fab_n``),
because the pins now reach the valid and ready outputs, and the models
still cannot state a maximum delay. ``make check-stack`` passes.

5. Not run or not checked
=========================

The bench answers every read in 64 cycles, so the launch rate at an 80-cycle
round trip (4.61 cycles at 36 tags) is a derived figure and was not run.
The equivalence tool was not run between release 1.1 and 2.0 RTL, because
the reset fix changes the function on purpose. The locked bench ran in full
at both grades instead, and sign-off's equivalence check proved the 2.0
netlist against the 2.0 RTL.
