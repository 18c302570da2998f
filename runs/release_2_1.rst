..
   ---------------------------------------------------------------------------
   release_2_1.rst -- release 2.1, bench, survivors and timing models
   ---------------------------------------------------------------------------

===========
Release 2.1
===========

Release 2.1 keeps the RTL and the layout of release 2.0 and changes the
testbench, the proof of one mutant and the timing models. Because no case
of the new bench found a fault of the block, the RTL was not changed, and
``make signoff`` rebuilt the 2.0 layout from the same flow. Its DEF is
identical to that of the 2.0 views built from commit ``cbb640a``.

1. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``810fcc2``, with the
locked limits beside the checkout, on 8 threads, and took 71 minutes. It
synthesized the RTL of release 2.0, built the layout again, ran the sign-off
command of both grades on it side by side with ``--record``, and then the
project's own checks. Every step passed::

   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SLVT cells  4219 of 75241 (5.61 %, limit 28 %)
   clock report: pass
   scan-check: pass in 9.0 s
   four-state-check: pass in 2.0 s
   5 passed, 0 failed

The lock check compared both locked files in both runs. The record wrote the
figures of both configurations to ``runs/signoff.csv``. Against release 2.0
only two figures moved, both in the 800 MHz configuration: the power window
ends at 2,041.9 ns in place of 2,045.6 ns, and the power is 60.486 mW in
place of 60.468 mW, because the fixed descriptor search draws other stimulus
at seed 1 (testbench README, section 7). The record also gained the figures
of the 80-cycle step and of the end of the power window.

The release commit ``c39bb49`` adds to ``810fcc2`` the record, documents and
one change of the bench, which aims the completion sweep of the parent steps
at the middle of the widest gap (commit ``82db5f6``). Run 12 took 33 of the
40 tries of that sweep at 1.004 ns before it, and 22 after. The seed campaign
and the release runs below ran on that bench.

``signoff run --release`` of both configurations then ran on the same build
with the checkout at ``c39bb49``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS skipjack_kle_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS skipjack_kle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs compared the two locked files and reproduced every one of
the 22 recorded figures of the ``make signoff`` run. The first pair of
release runs, started side by side while the landing checks, the hand-off
and another sign-off run of the bench shared the machine, was stopped by
the kernel's out-of-memory killer after three minutes, and so was the 800 MHz
run of the second pair, after 22 minutes. The 1.0 GHz run of the second pair
took 67 minutes, and the 800 MHz run, started again beside it, 43 minutes.
Two release runs side by side can use all 47 GB of the machine, so nothing
else should run beside them.

2. Bench
========

The bench of release 2.1 adds six steps to the twelve runs of both design
files, which keep twelve runs each and stay alike. The read trip of the
steps answered at a fixed latency is a setting (``+trip``), and the design
rates that the bench checks follow from it (testbench README, section 4.1).
The steps and the runs that carry them are given in the following table.

==================  ======  ===============================================================
Step                Run     Checks
==================  ======  ===============================================================
workload_trip80     1       The workload at an 80-cycle trip, against its tag-limited rate
read_errors         7       Read 1 and read 2 errors at every ring index, with ERROR_ADDR
cut_fab             8, 12   ``rst_fab_n`` alone in every cycle of a packet's transfer
cut_se              9, 11   ``rst_se_n`` alone in every cycle of a packet's transfer
parents_se          9, 11   ``rst_se_n`` alone with completed parents waiting for children
parents_fab         10, 12  ``rst_fab_n`` alone with completed parents waiting for children
==================  ======  ===============================================================

The bench and its figures compare with release 2.0 as given in the following
table. The seed campaign is ``make bench-campaign``: every run of both design
files at its grade's period with seeds 1 to 10 under Verilator and the
four-state simulator.

====================================  =======================  =======================
Figure                                2.0                      2.1
====================================  =======================  =======================
Steps in the twelve runs              14                       20
Seed campaign, Verilator              239 of 240               240 of 240
Seed campaign, four-state             240 of 240               240 of 240
Launch interval, 64-cycle trip        3.797, 3.812 cycles      3.797, 3.812 cycles
Launch interval, 80-cycle trip        4.61 derived, not run    4.650, 4.645 cycles
Flagged interval, fixed trip          5.59 cycles              5.584, 5.559 cycles
Completion interval                   1.291, 1.039 cycles      1.291, 1.039 cycles
Coverage, lines and branches          99.0%, 98.7%             99.0%, 98.7%
Mutants caught, all and control       30 of 30, 20 of 20       30 of 30, 20 of 20
====================================  =======================  =======================

Pairs of figures are the 800 MHz and the 1.0 GHz grade. The failure of the
2.0 bench in the campaign was a fault of its stimulus at seed 7 of the
1.0 GHz grade, which the testbench README, section 7, describes, and it is
fixed in the bench. The flagged interval is now measured at the fixed trip
that it assumes, where in release 2.0 it ran on the random reads that the
chase step left. The 80-cycle figure is over the 4-cycle goal by 16% and
stays open. The launch intervals at trips of 64 to 88 cycles and 36 to 48
tags are in ``runs/trip_and_tags.rst``.

The new steps found no fault of the block. Each was seen to fail on a copy
of the RTL with one fault placed in the logic that it aims at, while the
other steps passed (testbench README, section 3). The five lines that no run
reaches are the defaults of four state machines and of the read data case,
which no port can reach (testbench README, section 7).

3. Mutants
==========

The equivalence tool proved mutant 25 equal to the RTL on the tracker alone,
in 32 s, with the clock gates read as load enables and also as library cells
(``runs/mutant_25_proof.rst``). The same job on the term held at 0 reports a
difference at ``live_slots`` after 1,239 s. The proof on the whole block gave
no answer within 30 minutes and is not counted. Mutants 15 and 18 stay set
aside by sign-off's rule for one address bit inverted at every access of a
single-port macro, and the testbench README, section 7, gives why no port can
show them.

4. Timing models
================

The hand-off writes functional and shift models at SS, TT and FF, and
``make compare-models`` compares each at chip level with flat timing of the
routed block (``runs/timing_models.rst``). The largest differences of the
models of release 2.0 and of release 2.1 are given in the following table, in
ps, with a positive value optimistic.

==========  ======================  ======================  ==========================
Model       2.0, budget ports       2.1, budget ports       2.1, reset rows
==========  ======================  ======================  ==========================
func SS     +27.30                  +0.59 to -7.76          0.00 to -12.62
func TT     +21.25                  +0.60 to -1.80          -0.01 to -9.09
func FF     +17.23                  +0.44 to -16.12         0.00 to -9.18
shift SS    +27.30                  +0.60 to -7.76          -0.01 to -87.66
shift TT    no model                +0.60 to -27.08         -0.01 to -67.72
shift FF    no model                +0.44 to -16.12         0.00 to -57.75
==========  ======================  ======================  ==========================

The release 2.0 models fail the new comparison with 2,270 to 2,381 misses a
run. On the 2.1 views of the ``make signoff`` build, ``make handoff`` took
2 minutes 14 seconds, ``make compare-models`` passed all nine comparisons
(the functional models also under the 1.0 GHz constraints) in 68 s, and
``make compare-models-selftest`` failed each of its three edited models, as
it must::

   func      SS budget setup largest    +0.59 ps at disp_data[143] to output       least    -7.76 ps at axi_araddr[30] to output
   shift     TT budget setup largest    +0.60 ps at disp_data[143] to output       least   -27.08 ps at scan_out[0] to output
   shift     SS reset  setup largest    -0.01 ps at rst_fab_n to pkt_ready         least   -87.66 ps at rst_se_n to registers
   MISS setup rst_fab_n to pkt_ready: model 1.05 ps optimistic, over the bound of 0.0 ps

``make check-handoff`` passed with eight unmirrored copies and ``make
check-stack`` with the derived stack. ``make compare-abstracts`` against the
2.0 views, built from commit ``cbb640a`` by ``make release-2-0-views``, found
all pins and the outline equal::

   compare abstracts: 1305 abstract pins, 1305 layout pins, 0 differences

5. Landing checks
=================

``make ci`` on a clean clone of commit ``afe3798`` with an empty HOME passed
5 of 5 in 969 s, where release 2.0 took 1,016 s. The sign-off function checks
now run beside the synthesis and layout steps, because the new bench steps
made them take 969 s alone, against 651 s at release 2.0. An earlier run of
the sequential version on commit ``c39bb49`` passed 5 of 5 in 1,306 s, while
sign-off runs had just been stopped by the out-of-memory killer and a bench
check of another build ran beside it.

6. Layout
=========

The layout is that of release 2.0, so every layout figure of
``runs/release_2_0.rst`` stands: setup at SS +136.2 ps at 800 MHz and
+14.4 ps at 1.0 GHz, hold at FF +2.2 ps, the ``clk_fab`` spread of 48.0,
33.0 and 28.2 ps at SS, TT and FF, and its insertion over the targets by
5.7, 3.5 and 2.7 ps. The layout's DEF from ``make signoff`` and the 2.0 views' DEF are the same
file, byte for byte, so the abstract, GDS and parasitics of release 2.1
equal those of release 2.0.

7. Not run or not checked
=========================

* The proof of mutant 25 covers the tracker alone, and neither scan mode nor
  the timing of the clock gate enable.
* The launch interval at an 80-cycle trip was measured with seed 1 at a fixed
  trip. A memory whose trip varies around 80 cycles was not run.
* The models cannot state the reset pins' maximum delay, which the chip
  applies (Integration Notes, section 6).
* The copies of the RTL with one fault each, on which the new steps were
  seen to fail, were made by hand outside the repository, so that check
  cannot be repeated from it.
* No new layout was built, so the tree attempt aimed at the ``clk_fab``
  insertion that a new layout would have taken was not made.
