..
   ---------------------------------------------------------------------------
   release_3_0.rst -- release 3.0, 45 tags, two-launch build, new layout
   ---------------------------------------------------------------------------

===========
Release 3.0
===========

Release 3.0 raises ``READ_TAGS`` from 36 to 45 in both grades for the
80-cycle read trip of an 80 ns memory at 1.0 GHz, lets two launches share
the materializer's build so that flagged launches meet their design rate at
45 tags, and lays the block out again for both grades with spare cells, on
the outline, pins, pin order and macro placement of release 2.1. The bench
and reference model of release 2.1 are locked, unchanged, beside the limits.

1. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``54dfdef``, with the
locked limits beside the checkout and an empty build folder, on 8 threads,
and took 67 minutes. It synthesized the RTL, built the layout, ran the
sign-off command of both grades on it side by side with ``--record``, and
then the project's own checks. Every step passed::

   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   strap check: pass (M6 20.4 %, M7 4.6 %, no M8, M9, V7 or V8 shape)
   utilization 59.99 %
   SLVT cells  3813 of 78960 (4.83 %, limit 28 %)
   clock report: pass
   scan-check: pass in 8.0 s
   four-state-check: pass in 1.7 s
   5 passed, 0 failed

The worst paths of each grade are given in the following table.

============  ===================================================================================
Grade, check  Worst path
============  ===================================================================================
800 MHz,      +148.6 ps at SS, ``disp_ready`` to the enable of the formatter's hold register
setup         clock gate (``u_formatter.u_hold_gate``)
1.0 GHz,      +59.0 ps at SS, ``axi_arready`` to the read-2 queue count
setup         (``u_resolver.queue_count[6]``), the worst path of release 2.0 too
Both, hold    +3.0 ps at FF, ``scan_in[13]`` to the scan input of
              ``u_resolver.launch_context[29].lines[4]``
============  ===================================================================================

The record wrote the figures of both configurations to ``runs/signoff.csv``.

A first ``make signoff`` of the same commit, 61 minutes long, ended with 4
of its 5 steps passed: the kernel's out-of-memory killer stopped the 1.0 GHz
sign-off run after about four minutes, because an equivalence job of the
project ran beside the two sign-off runs. The 800 MHz run of that attempt
ended SIGNOFF PASS (28 passed), and the project's checks passed on its
layout, which is the same as the one above (the flow gives the same DEF
from the same commit). The second run, with nothing beside it, is the one
of this record.

The release commit ``381d72e`` adds to ``54dfdef`` this record and
documents alone. ``signoff run --release`` of both configurations then ran
on the same build with the checkout at ``381d72e``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS skipjack_kle_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS skipjack_kle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs compared the locked files and reproduced every recorded
figure of the ``make signoff`` run. The two runs were started side by side,
and the kernel's out-of-memory killer stopped the 800 MHz run after five
minutes, with nothing else running; the 1.0 GHz run went on and took 47
minutes. The 800 MHz run was then started again alone, and took 42 minutes. Two release runs side by side need more than the
47 GB of the machine at this size; each should run alone.

2. Against release 2.1
======================

The figures of release 3.0 against those of release 2.1 are given in the
following table. Pairs of figures are the 800 MHz and the 1.0 GHz grade, and
a single figure holds for the one layout. The launch figures are those of
seed 1; the ten seeds are in ``launch_figures_3_0.rst``.

====================================  ========================  ========================
Figure                                Release 2.1               Release 3.0
====================================  ========================  ========================
``READ_TAGS``                         36                        45
Launch interval, 64-cycle trip        3.797, 3.812 cycles       3.428, 3.449 cycles
Launch interval, 80-cycle trip        4.650, 4.645 cycles       3.691, 3.688 cycles
80-cycle launch goal, 1.0 GHz         1.045, not a goal yet     0.922
Flagged launch interval (run 4)       5.59, 5.559 cycles        4.574, 4.566 cycles
Cells synthesized, flip-flops         66,238, 19,797            68,652, 20,860
Cells placed, with spares             75,241                    78,960
Cell area, utilization                12,838.8 µm², 57.98%      13,710.3 µm², 59.99%
Setup slack, SS                       +136.2, +14.4 ps          +148.6, +59.0 ps
Hold slack, FF                        +2.2 ps                   +3.0 ps
Hold cells                            2,632                     2,802
Power, workload at SS                 60.49, 67.90 mW           62.51, 70.21 mW
Static drop, VDD and VSS              1.91/2.13, 2.11/2.35%     1.92/2.14, 2.12/2.36%
SLVT share                            5.61%                     4.83%
M6 and M7 strap share                 20.4%, 4.6%               20.4%, 4.6%
clk_fab insertion, SS, TT, FF         455.7, 348.5, 292.7 ps    413.3, 320.7, 274.0 ps
clk_fab spread, SS, TT, FF            48.0, 33.0, 28.2 ps       26.1, 18.9, 17.4 ps
Spare cells                           none                      740 in 37 clusters
Timing models, worst optimism         0.60 ps                   0.74 ps
Pins and outline against 2.0          0 differences             0 differences
Coverage, lines and branches          99.0%, 98.7%              99.0%, 98.7%
Mutants caught, all and control       30 of 30, 20 of 20        28 of 30, 20 of 20
Landing checks                        969 s                     1,056 s
====================================  ========================  ========================

The unflagged launch interval fell at the 64-cycle trip too, since a launch
no longer waits at the ring head for the previous one's handoff; the power
figures rose with it, because the same workload ends earlier (at 1,885.6 ns
in place of 2,041.9 ns at 800 MHz, and at 1,544.5 ns at 1.0 GHz), and with
the stronger clock buffers. The flagged interval of release 2.1 is that of
its bench README (800 MHz) and of the review of this release (1.0 GHz), at 36 tags, against a design rate of 5.58.

3. Function
===========

The RTL changes from release 2.1 are the parameter and the materializer
(commits ``3c4ef21`` and ``dc21b86``). The cause of the flagged launch's
long staging hold, its fix and the holds before and after are in the
Specification (sections 4.6 and 5.2), the Design Review (finding W6) and
``launch_figures_3_0.rst``. Both launch goals hold at every seed from 1 to
10 in both grades, and the flagged interval stays within the bench's
allowance at every seed, so 48 tags were not tried.

The seed campaign on commit ``606c226`` passed 240 of 240 runs under
Verilator and 240 of 240 under the four-state simulator. The landing checks
(commit ``85d5710``) and both sign-off runs reached 99.0% of lines and
98.7% of branches, and the mutants check caught 28 of 30 mutants and 20 of
20 control mutants, with mutants 15 and 18 set aside by its rule and one
more proved equivalent by it. Two mutants survive:

* Mutant 26 holds the registration term of the tracker's slot group 7 at 1,
  which is mutant 25 of release 2.1. ``make mutant-proof`` proved it equal
  to the RTL on the tracker again (exit 0 after 27 s).
* Mutant 20 holds bit 1 of the set term of the materializer's slot flags at
  0, so a launch in build entry 1 does not wait for its slot. The tracker
  offers a slot in the cycle after every start, since a start needs an
  offer and nothing else takes one, and a build needs three cycles for its
  data to land, so the flag never binds in the block, and no run of the
  locked bench can catch it. The equivalence proof on the materializer and
  the tracker joined at the slot allocation (``make mutant-proof-20
  MUTANT_UNIT=alloc_pair``, added after the release commit by commits
  ``b37facd`` and ``fb2f369``, run on the RTL of ``54dfdef``) gave no answer
  within its budget (INCONCLUSIVE, exit 2 after 1,434 s: no relation between the
  registers was found), while its failing case, a taken slot clearing the
  other entry's flag, was found not equivalent in 7 s. Mutant 20 stays a
  survivor.

4. Layout
=========

The placement, the spare cells and the tree attempts are in
``layout_3_0.rst`` and ``spare_cells.rst``. The tree met its targets at the
second attempt; the first, a larger leaf cluster, was dropped at the tree
estimate.

5. Hand-off
===========

``make handoff`` wrote the views of release 3.0 on the build of the release
runs, with the checkout at ``381d72e``, and its read-backs passed:

.. code-block:: text

   check handoff: pass
   check_stack: pass, the derived stack equals build/stack
   compare abstracts: 1305 abstract pins, 1305 layout pins, 0 differences
   compare-models: 0 of 9 runs failed

``compare-abstracts`` compares with the 2.0 views of ``make
release-2-0-views`` (commit ``cbb640a``), which release 2.1 kept byte for
byte. ``compare-models`` used the bounds of release 2.1, +2 ps optimistic at
a budget port and none at a reset row. The largest optimism is 0.74 ps at
``disp_data[149]`` (func and shift at SS, 0.60 ps in release 2.1); the
largest pessimism at a budget port is 16.43 ps at ``disp_data[251]`` at TT,
and at a reset row 107.47 ps at ``rst_se_n`` in shift at SS. The table per
mode and corner is in the Integration Notes, section 6.

On the same build the self-tests of the checks that leave out the spare
cells failed on their bad cases as they must: ``check-unchained-selftest``
(``MISS 1 scan flip-flops are on no chain``), ``ci-unclocked-selftest``
(``FAULT check_setup: 1 unclocked register/latch pins besides 74 of spare
cells``), ``scan-check-selftest`` (all three cases) and
``spare-cells-selftest`` (``spare cells: spare_00_INVx1_0/Y drives
spare_00_tie_net``).

6. Open items
=============

* Mutant 20 survives (section 3).
* The flagged interval keeps 1.7% of room to the bench's limit at the worst
  seed.
* Hold at FF has +3.0 ps of slack.
* The items of release 2.1 that this release does not touch stay open:
  unmirrored copies, the reset pins' maximum delay in the models, finding
  H5, the bench's pin phases and child levels, and the SRAMs' typical-only
  views.
