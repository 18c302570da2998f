..
   ---------------------------------------------------------------------------
   launch_figures_3_0.rst -- launch intervals of release 3.0 at ten seeds
   ---------------------------------------------------------------------------

==========================================
Launch figures of release 3.0, ten seeds
==========================================

Run
===

``make bench-campaign`` on commit ``606c226`` (RTL of release 3.0,
``READ_TAGS`` 45, the materializer's two-launch build), seeds 1 to 10, every
run of both design files under Verilator and under the four-state simulator:
240 of 240 runs passed under each. The table below is the output of
``make launch-table`` (``tb/launch_table.py``) on the Verilator logs,
copied unchanged. It reads run 1 (``+test=workload,workload_trip80``, as
sign-off runs it) and run 4 (``+test=chase,flagged``) of each grade, at
1.25 ns for the 800 MHz design file and 1.000 ns for the 1.0 GHz one.

Columns: the 64-cycle launch interval and its ratio to max(4, 128 / 45) =
4 cycles; the interval at the 80-cycle trip and its ratio to max(4, 160 /
45) = 4 cycles; the flagged launch interval of run 4 and the bench's design
rate for it, max(201 / 45, 140 / 32) = 4.467 cycles, which the bench allows
5% over (4.690).

Table
=====

========  ====  ====  ========  =====  ========  =====  =======  ======
Period    Seed  Tags  64-cycle  Ratio  80-cycle  Ratio  Flagged  Design
========  ====  ====  ========  =====  ========  =====  =======  ======
1.25 ns   1     45    3.428     0.857  3.691     0.923  4.574    4.467
1.25 ns   2     45    3.453     0.863  3.716     0.929  4.542    4.467
1.25 ns   3     45    3.359     0.840  3.694     0.923  4.605    4.467
1.25 ns   4     45    3.384     0.846  3.691     0.923  4.611    4.467
1.25 ns   5     45    3.431     0.858  3.681     0.920  4.568    4.467
1.25 ns   6     45    3.503     0.876  3.697     0.924  4.563    4.467
1.25 ns   7     45    3.528     0.882  3.691     0.923  4.574    4.467
1.25 ns   8     45    3.466     0.867  3.688     0.922  4.589    4.467
1.25 ns   9     45    3.391     0.848  3.719     0.930  4.595    4.467
1.25 ns   10    45    3.472     0.868  3.691     0.923  4.579    4.467
1.000 ns  1     45    3.449     0.862  3.688     0.922  4.566    4.467
1.000 ns  2     45    3.453     0.863  3.703     0.926  4.566    4.467
1.000 ns  3     45    3.457     0.864  3.691     0.923  4.553    4.467
1.000 ns  4     45    3.441     0.860  3.680     0.920  4.579    4.467
1.000 ns  5     45    3.477     0.869  3.695     0.924  4.579    4.467
1.000 ns  6     45    3.434     0.859  3.695     0.924  4.586    4.467
1.000 ns  7     45    3.430     0.858  3.680     0.920  4.553    4.467
1.000 ns  8     45    3.445     0.861  3.688     0.922  4.572    4.467
1.000 ns  9     45    3.488     0.872  3.684     0.921  4.579    4.467
1.000 ns  10    45    3.457     0.864  3.703     0.926  4.592    4.467
========  ====  ====  ========  =====  ========  =====  =======  ======

Result
======

Both launch goals hold at every seed in both grades. The 64-cycle ratio is
0.840 to 0.882 at 1.25 ns and 0.858 to 0.872 at 1.000 ns; the 80-cycle ratio,
a goal of the 1.0 GHz grade only, is 0.920 to 0.926 at 1.000 ns (0.920 to
0.930 at 1.25 ns, where it is not judged). The flagged interval is 4.542 to
4.611 cycles, 1.7 to 3.2% over the tag bound of 4.467 and within the bench's
allowance of 4.690 at every seed, so 48 tags were not tried.

Staging hold
============

``make staging-hold`` on commit ``c0f586a`` (the flagged step alone,
1.000 ns, seed 1, with monitors bound into the resolver and the
materializer) gives a flagged interval of 4.559 cycles and these holds of the
indices taken in cycles 400 to 1,000, against 143 (line) and 142 (grid)
cycles from the stage counts (Specification, section 5.2):

=====  =======  =====  =====  ====
Index  Indices  Mean   Least  Most
=====  =======  =====  =====  ====
line   128      145.7  143    151
grid   129      142.8  141    148
=====  =======  =====  =====  ====

The same target on commit ``3d82694`` (the materializer of release 2.1)
with ``READ_TAGS`` set to 45 in a copy (and ``tb/trace`` with the target
copied in) ran the flagged step to a bench failure, ``flagged launch interval
5.171 cycles exceeds the design rate 4.467``, which stops the target before
its analysis; ``tb/trace/staging_hold.py`` on that log gave:

=====  =======  =====  =====  ====
Index  Indices  Mean   Least  Most
=====  =======  =====  =====  ====
line   115      167.6  160    177
grid   115      164.4  158    171
=====  =======  =====  =====  ====

with a start every 5.228 cycles. The two-launch build of the materializer
took 21.9 and 21.6 cycles off the holds and 0.61 cycles off the flagged
interval.
