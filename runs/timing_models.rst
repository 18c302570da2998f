..
   ---------------------------------------------------------------------------
   timing_models.rst -- timing models against flat timing of the routed block
   ---------------------------------------------------------------------------

=============================================
Timing models against flat routed timing
=============================================

1. Run
======

The hand-off was run on four threads against a routed layout of the release
2.0 flow, built by ``make synth gds`` of the main line, whose ``final.def``
has the SHA-256 ``a8a83970c0f630d1...``. The same layout was handed off
twice, once with the model scripts of release 2.0 and once with those of
this record, and both sets of models were compared by the comparison of
this record. Every figure below comes from these two runs.

In three runs beside other jobs on the machine, ``make handoff`` took 87 to
102 s, of which each of the six models took 11 to 16 s, and ``make
compare-models`` took 36 to 44 s for its nine comparisons. ``make
compare-models-selftest`` took 20 s for its three cases.

2. Cause
========

The port budgets count from the mean clock arrival at the registers. The
constraints put that reference on the register nearest the mean, and the
flat timing takes that register at its late arrival to launch an input for
setup and at its early arrival for hold. An output is captured at its early
arrival for setup and its late one for hold, less the reconvergence
pessimism of the clock path that the launching register shares with it.
The model writer counts every arc from the clock port and knows no
reference register, so at chip level the model has the mean arrival in
place of both. At SS the reference register of ``clk_fab`` arrives at
381.99 ps early and 436.57 ps late around a mean of 409.28 ps, so every
input read 27.29 ps optimistic in both checks.

Three properties of the model writer were found on the way. It ignores a
source latency on the clocks, so the model-writing session cannot move the
launch by itself. It writes its check arcs with the session's derates but
its delay arcs without derate, which the chip's global cell derate then
applies. It counts a reset pin's check against the capturing register's
own early clock arrival, although the reset pins' maximum delay leaves the
clock latency out, which made those rows read up to 383 ps optimistic.

The comparison of release 2.0 took each port's first path group. For
``rst_fab_n`` that was the asynchronous group flat and a valid output in
the model, which gave the -815.0 ps of release 2.0. The reset pins' rows of
that comparison were therefore not a measure of the models.

3. Fix
======

The model is still written by the timer, one session a corner. The session
also records each clock's mean arrival and its reference register's early
and late arrival, the reconvergence pessimism on the worst path of each
check at each output, the latest early clock arrival at any register, and
each reset pin's latest arrival of each edge at the outputs that it gates.
A project script then moves the arcs by the rules in the following table.

=========================  =====================================================================
Arc                        Move
=========================  =====================================================================
Input setup check          Reference register's late arrival less the mean
Input hold check           Mean less the reference register's early arrival
Output delay, late         Mean less the reference register's early arrival, less the output's
                           reconvergence pessimism in setup, divided by the late cell derate
Output delay, early        Less the reference register's late arrival over the mean, less the
                           output's reconvergence pessimism in hold, divided by the early derate
Reset check                Latest early arrival of the clock at any register
Reset to output, late      Raised to the block's own latest arrival of each edge at the
                           constraints' load, where the table reads below it
=========================  =====================================================================

The input moves are exact, since the flat timing removes no pessimism
between the reference register and a capturing register. An output's move
uses the pessimism of its worst flat path, so the model is pessimistic by
as much as another launching register's arrival exceeds that path's. A reset
check taken at the latest early arrival covers every register that the arc
stands for and is pessimistic by the rest of the early arrivals. The 1.0 GHz
functional constraints gave a model equal to the 800 MHz one but for its
library name, so one set of models serves both grades.

The comparison now takes a budget port's row from the paths that a clock
launches or captures at that port, moved by the mean arrival as before. A
reset pin gets a row for each output that it reaches and one for the
registers and clock gates, without that move. The paths that end at a pin
with no check, at the test-mode bypass of the reset synchronizers, are
listed and left out. A budget row fails where the model is more than 2 ps
optimistic or more pessimistic than the register spread target of its
corner (50, 38 and 32 ps at SS, TT and FF), and a reset row fails where the
model is optimistic at all.

4. Results
==========

The largest differences, model slack less flat slack, are given in ps in
the following table for each corner, mode and group of rows. A positive
difference is optimistic. The 1.0 GHz constraints gave the functional
figures of this record to the hundredth. Release 2.0 wrote no shift model
at TT or FF.

=====  ======  ===============  ==================  ==================  ===================
Mode   Corner  Rows             Release 2.0         This record         Bound
=====  ======  ===============  ==================  ==================  ===================
func   SS      Budget inputs    +27.30 to +17.97    +0.01 to -0.08      +2 to -50
func   SS      Budget outputs   +12.85 to -12.41    +0.59 to -7.76      +2 to -50
func   SS      Reset outputs    +0.45 to -0.25      +0.00 to -0.25      0
func   SS      Reset registers  +383.31             -9.00 to -12.62     0
func   TT      Budget inputs    +21.25 to +13.12    +0.01 to -0.05      +2 to -38
func   TT      Budget outputs   +10.36 to +2.44     +0.60 to -1.80      +2 to -38
func   TT      Reset outputs    +0.53 to -0.17      -0.01 to -0.17      0
func   TT      Reset registers  +297.01             -5.58 to -9.09      0
func   FF      Budget inputs    +17.23 to +10.67    +0.01 to -0.05      +2 to -32
func   FF      Budget outputs   +8.00 to -10.45     +0.44 to -16.12     +2 to -32
func   FF      Reset outputs    +0.25 to -0.08      +0.00 to -0.08      0
func   FF      Reset registers  +249.57             -5.49 to -9.18      0
shift  SS      Budget inputs    +27.30 to +17.97    +0.01 to -0.08      +2 to -50
shift  SS      Budget outputs   +12.85 to -12.41    +0.60 to -7.76      +2 to -50
shift  SS      Reset outputs    +0.44 to -0.26      -0.01 to -0.26      0
shift  SS      Reset registers  +383.69             -12.24 to -87.66    0
shift  TT      Budget inputs    --                  +0.01 to -0.05      +2 to -38
shift  TT      Budget outputs   --                  +0.60 to -27.08     +2 to -38
shift  TT      Reset outputs    --                  -0.01 to -0.18      0
shift  TT      Reset registers  --                  -8.70 to -67.72     0
shift  FF      Budget inputs    --                  +0.01 to -0.05      +2 to -32
shift  FF      Budget outputs   --                  +0.44 to -16.12     +2 to -32
shift  FF      Reset outputs    --                  +0.00 to -0.16      0
shift  FF      Reset registers  --                  -8.76 to -57.75     0
=====  ======  ===============  ==================  ==================  ===================

The remaining optimism of up to 0.60 ps lies on outputs of the dispatch
interface (``disp_data[143]``) and comes from the tables, which the chip
reads linearly between load points of 5.76 and 46.08 fF. The largest
pessimism at a budget port is 27.08 ps at ``scan_out[0]`` in shift at TT,
whose last register shares the leaf buffer of the TT reference register.
The reset registers row in shift reaches 87.66 ps at ``rst_se_n``, whose
checks include clock gates clocked well ahead of the registers.

The models of release 2.0 failed the new comparison with 2,270 to 2,381
misses a run. The models of this record pass all nine runs::

   func      SS budget setup largest    +0.59 ps at disp_data[143] to output       least    -7.76 ps at axi_araddr[30] to output
   func      SS budget hold  largest    +0.43 ps at disp_data[181] to output       least    -6.34 ps at axi_araddr[30] to output
   func      SS reset  setup largest    +0.00 ps at rst_fab_n to pkt_ready         least   -12.62 ps at rst_fab_n to registers
   shift     TT budget setup largest    +0.60 ps at disp_data[143] to output       least   -27.08 ps at scan_out[0] to output
   compare-models: 0 of 9 runs failed

Before the output moves took the reconvergence pessimism into account, the
same comparison failed on the spread bound in shift at TT::

   MISS setup scan_out[0] to output: model 42.81 ps pessimistic, over the bound of 38.0 ps
   MISS hold scan_out[0] to output: model 42.21 ps pessimistic, over the bound of 38.0 ps

Each case of ``make compare-models-selftest`` moves one arc of a copy of
the functional SS model, and the comparison must fail on that row alone, on
the side that the case names::

   MISS setup axi_rdata[23] to input: model 3.01 ps optimistic, over the bound of 2.0 ps
   model_budget_optimistic: compare_models fails on the moved arc, as it must
   MISS setup axi_rdata[23] to input: model 59.99 ps pessimistic, over the bound of 50.0 ps
   model_budget_pessimistic: compare_models fails on the moved arc, as it must
   MISS setup rst_fab_n to pkt_ready: model 1.05 ps optimistic, over the bound of 0.0 ps
   model_reset_optimistic: compare_models fails on the moved arc, as it must

A case that moved its arc by 0 ps was seen to end the self-test with a
failure, as ``compare_models passed the moved arc``.

``make check-handoff`` passes with the six models.

5. Not checked
==============

The following items were not run or remain open:

* The models were compared with the block's own constraints only, with no
  driving cell and a load of 10 fF. The reset arcs to the outputs are
  raised at that load and at zero input slew, and elsewhere keep the
  tables' interpolation, which read up to 0.54 ps low at 14.4 fF.
* The output moves divide by the constraints' global cell derate of 5%. A
  chip that derates the model by other figures moves the output arcs by
  other amounts.
* The reset checks read right only under the reset pins' maximum delay
  with the clock latency left out. The model cannot state that exception,
  and the chip must apply it.
* The 1.0 GHz model was written and found equal to the 800 MHz one at SS
  only.
* Sign-off was not run again, since no layout or constraint changed.
