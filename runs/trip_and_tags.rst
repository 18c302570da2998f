..
   ---------------------------------------------------------------------------
   trip_and_tags.rst -- launch interval over read trip and READ_TAGS
   ---------------------------------------------------------------------------

=====================================
Launch interval, read trip, READ_TAGS
=====================================

1. Setup
========

A read holds its tag for its trip plus 3 cycles, so an unflagged launch
holds 2(T + 3) tag-cycles and the tags allow one launch every
max(4, 2(T + 3) / ``READ_TAGS``) ``clk_fab`` cycles (Specification, section
5.1). A round trip of 80 ns is 64 cycles at 800 MHz and 80 cycles at
1.0 GHz. These runs measure the interval at trips of 64, 72, 80 and 88
cycles, with ``READ_TAGS`` at 36 and at 40, 42, 45 and 48 of the accepted
range.

Each run is the workload step of the testbench (``+test=workload +seed=1
+trip=T``) with ``clk_fab`` at 1.000 ns, under Verilator. The bench sets no
parameter, so each ``READ_TAGS`` is built from a copy of the top with another
default, outside sign-off. Every run ended ``BENCH PASS``, and its log shows
the ``READ_TAGS`` read from the register and every read at exactly the trip.
``scripts/trip_and_tags.sh`` rebuilds the tables below in about 45 minutes,
most of it in the five builds on four threads.

2. Launch interval
==================

The measured interval of each run, in ``clk_fab`` cycles over launches 48 to
304 of the step, is given in the following table.

=========  ========  ========  ========  ========  ========
Trip       36 tags   40 tags   42 tags   45 tags   48 tags
=========  ========  ========  ========  ========  ========
64         3.812     3.812     3.688     3.914     3.914
72         4.184     3.781     3.840     3.758     3.852
80         4.645     4.168     3.934     3.738     3.871
88         5.098     4.535     4.305     4.012     3.848
=========  ========  ========  ========  ========  ========

The design rate of each case, against which the bench checks the interval
with a tolerance of 5%, is given in the following table.

=========  ========  ========  ========  ========  ========
Trip       36 tags   40 tags   42 tags   45 tags   48 tags
=========  ========  ========  ========  ========  ========
64         4.000     4.000     4.000     4.000     4.000
72         4.167     4.000     4.000     4.000     4.000
80         4.611     4.150     4.000     4.000     4.000
88         5.056     4.550     4.333     4.044     4.000
=========  ========  ========  ========  ========  ========

Where the tags bind, the interval lies within 0.8% of the design rate either
way. Where they do not, it lies from 3.69 to 3.93 cycles and moves by up to
7% from one build to the next without a trend, because it is then set by
arbitration and by the pace of the packet source. At the 80-cycle trip
36 tags give 4.645 cycles, the figure ``launch_interval_trip80_cycles`` of
run 1 of the 1.0 GHz grade, and 42 or more tags meet the 4-cycle goal. At
88 cycles only 48 tags meet it, and 45 tags miss it by 0.3%.

3. Cells at 45 tags
===================

Both synthesis runs took the RTL of release 2.1 with ``make synth
READ_TAGS=N SYNTH_THREADS=4``, each into a build folder of its own, under
the 1.0 GHz constraints at SS. A run took about four minutes. The counts
leave out the nine macros, as sign-off's size check does, and are given in
the following table.

==============  =========  =========  ===============
Item            36 tags    45 tags    Difference
==============  =========  =========  ===============
Cells           66,238     68,179     +1,941 (+2.9%)
Logic cells     65,830     67,735     +1,905
Flip-flops      19,797     20,832     +1,035
Area (µm²)      10,435.5   10,897.7   +462.2 (+4.4%)
SLVT share      5.0%       5.5%
==============  =========  =========  ===============

The 36-tag count equals that of the release build of main and the
``synth_cells`` of the sign-off record. Each added tag costs 115 flip-flops
and about 216 cells. The timing estimate of synthesis gave a worst slack of -112.8 ps at 36
tags and -84.8 ps at 45 against the 1,000 ps clock, with ideal clocks. At
36 tags the routed layout of release 2.0 meets the period, so this estimate
does not rank the two.

4. Notes
========

* Only seed 1 was run. The intervals where the tags do not bind differ by up
  to 7% between builds, so a single seed ranks them no better than that.
* The trip is fixed in every run. A memory system whose round trip varies
  around 80 cycles holds tags for longer on its slow reads, and this is not
  measured.
* Flagged launches, whose rate also depends on the staging pool, were not
  run at the longer trips.
* Only the cell counts of the 45-tag synthesis were compared. Its timing,
  placement and power were not run.
