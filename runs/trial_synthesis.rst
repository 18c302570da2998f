..
   ---------------------------------------------------------------------------
   trial_synthesis.rst -- trial synthesis over READ_TAGS
   ---------------------------------------------------------------------------

==========================
Trial synthesis, READ_TAGS
==========================

1. Purpose and setup
====================

The trial runs size the block for the choice of READ_TAGS. The first run
uses the trial value of 32, and the others the accepted range of 36 to 48 in
steps of 4. Every run synthesizes the RTL of commit 9f3f456 with
``make synth READ_TAGS=N``, under the functional constraints at the SS corner,
with LVT flip-flops and LVT or SLVT logic. A run takes about 45 s on 8 threads.
The RTL default of READ_TAGS is left as it is.

2. Results
==========

The figures of each run are given in the following table. Cells leave out
the nine macros, and logic cells also leave out buffers and ties, as the size
check of sign-off counts them. Area is standard-cell area. The estimated slack
counts wires, the clock tree and port buffers. The ideal slack and TNS come
from a timing with ideal clocks and wires by fan-out alone.

=========  ======  ======  =========  ======  ====  =========  =========  ===========
READ_TAGS  Cells   Logic   Area um2   Flops   SLVT  Est. (ps)  Ideal ps   TNS (ps)
=========  ======  ======  =========  ======  ====  =========  =========  ===========
32         60,287  60,128   9,669.3   19,023  4.0%  +1         -61.4         -127.8
36         61,114  60,949   9,849.9   19,483  3.4%  +2         -30.8          -85.9
40         62,195  62,018  10,036.5   19,943  3.6%  -1         -44.2         -909.5
44         62,964  62,821  10,237.6   20,403  3.3%  +2         -32.0      -11,334.9
48         63,886  63,753  10,435.6   20,863  3.2%  +1         -59.9       -1,552.0
=========  ======  ======  =========  ======  ====  =========  =========  ===========

The cell count at 32 tags is 60,287, which is 21% over the planned 50,000.
Every value in the accepted range lies further above it, and 36 comes nearest
(61,114). Each step of 4 tags adds 460 flip-flops and about 900 cells, mostly
in the tag table and the launch contexts of the resolver. All counts are well
within the sign-off ceiling of 150,000 logic cells, and the SLVT share stays
under 5% against the limit of 28%.

The macro area is 11,917.4 um2 in every run. The run at 32 tags reports:

.. code-block:: text

   cells           60287
   area_um2        9669.3
   macro_area_um2  11917.4
   logic_cells     60128
   flip_flops      19023
   slvt_pct        4.0

3. Timing
=========

By the estimate every run meets 1250 ps within 2 ps either way, and its
latest path is the register read data to ``ahb_hrdata``, which has 680 ps of
output budget. With ideal clocks the worst internal paths differ by run, as
listed in the following table.

=========  ==========================================================================
READ_TAGS  Worst endpoint with ideal clocks
=========  ==========================================================================
32         ``u_line_staging.offer_index[5]``, from ``u_materializer.free_line_valid``
36         ``u_line_staging.offer_index[4]``, from ``u_materializer.free_line_index[3]``
40         ``u_tracker.retire_queue[0][1]``, from ``u_tracker.reg_gen_q[1]``
44         ``u_resolver.tag_entry[43].fields[46]``, from ``u_resolver.queue_count[4]``
48         ``u_resolver.launch_context[42].owed[1]``, from ``u_resolver.pickup_control_read``
=========  ==========================================================================

The staging offer path runs from a freed index in the materializer through
the lowest-free pick over 64 entries in one cycle, about 35 cells deep. It is
the worst internal path at 32 and 36 tags and reached -66 ps with later edits of
the RTL, so it is the first candidate for a pipeline
stage. At 48 tags the resolver's pickup and tag table start to bind.

4. Equivalence
==============

Each of the five netlists was proved equal to its RTL with ``make equiv``, in
about 10 s each, with scan_en held at 0. The netlist of the run at 32 tags with
``axi_araddr[6]`` and ``axi_araddr[7]`` swapped by
``tests/cases/equiv_swapped_address_bits.sed`` was rejected as not equivalent.

5. Open points
==============

The crossing check of sign-off, run on a DEF written from the netlist at 32
tags without placement, found the reset pins reaching 383 registers in
functional mode. Synthesis builds the ``test_mode`` bypass of
``skj_reset_sync`` with a redundant consensus term, which leaves a path from
the pin past the synchronizer. With the bypass written as a placed AO22 cell
the same check passed, with 6 reset crossings. The RTL still has the plain
choice, so the check fails until that change is made.

On the same DEF the structure check listed only the scan ports as unread
inputs and constant outputs, which the stitched layout connects.

Hold is not timed by synthesis, and no run went past synthesis. The macro
timing rests on typical views only, so every slack above is an estimate.
