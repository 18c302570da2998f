..
   ---------------------------------------------------------------------------
   release_1_1_eco.rst -- the HELD_SLOTS ECO and the sign-off of release 1.1
   ---------------------------------------------------------------------------

==============================
Release 1.1, HELD_SLOTS ECO
==============================

1. Change
=========

Release 1.1 adds the read-only register HELD_SLOTS at 0x3C (Interface
Specification, section 8.9). The RTL, bench and reference model change by
the patch ``eco/held_slots.patch``, and the layout changes by an ECO on the
routed database of release 1.0, which the release flow rebuilds unchanged.

The tracker keeps the held count one cycle behind the held bits, from
registered events. A first version counted from the held bits' next state
in the same cycle, and its ECO missed setup by 413 ps at SS, because that
next state settles about 1.38 ns after the clock edge and a ripple adder
followed. The registered form reads as LIVE_SLOTS does without a sample
register, and the sign-off equivalence check proves it against the patched
RTL register by register.

2. ECO stage
============

``flow/eco_held_slots.tcl`` runs on the routed release database and adds the
logic of ``eco/held_slots_logic.v``, synthesized alone, in readable steps:

1. Taps by query: the D and QN nets of the 256 ``slot_held`` flip-flops, the
   QN nets of ``data_word``, ``fab_clear_q``, ``gen_clear_q``,
   ``clear_seen``, ``release_all``, ``write_fresh`` and ``completion_q``
   (each at the copy of its buffer tree nearest the load), and the input of
   the buffer or inverter pair that drives each of ``ahb_hrdata[8:0]``.
2. First places at the mean of each cell's connected pins, then legal
   placement with every release cell locked. Filler is taken out, put back
   under its own name wherever no new cell covers it, and the gaps beside
   the new cells are filled anew.
3. Each new flip-flop joins the ``clk_fab`` leaf net of the nearest release
   flip-flop that a buffer-only branch drives, at most two new sinks a leaf,
   and enters the scan chain right after the nearest scan flip-flop, taking
   its scan enable.
4. The changed nets lose their wires in an incremental global route, and the
   router wires them again. Every other wire stays.
5. Hold on the new ends: a delay cell at each new D or SI pin, and at each
   scan input after a new flip-flop, whose hold slack is under the release
   repair margin of 8 ps at either corner.

The cells added are given in the following table.

===========================  =====
Cells                        Count
===========================  =====
Scan flip-flops (SDFHx1)     37
OA and AO gates              116
AND, OR, NAND, NOR gates     60
Full adders (FAx1)           17
Inverters                    41
Hold cells (HB1xp67)         2
Total                        273
===========================  =====

The flip-flops are the 16 group flags of returned held slots, the three
registered events, and the two 9-bit counts. The stage took 18 s on 8
threads in the run of section 3. Its log gives:

.. code-block:: text

   added cells: 271, flip-flops 37
   largest legalization move of an added cell: 13.0 um
   filler: 587927 restored, 1521 taken out under 271 placed cells
   clock leaf nets taking new sinks: 21
   nets routed again: 879
   hold round 1: 2 new ends under 8 ps
       u_tracker.incomplete_count[6]$_SDFF_PP0_/SI                     3.5 ps
       u_tracker.alloc_seen$_SDFF_PP0_/SI                              7.2 ps
   hold round 2: 0 new ends under 8 ps
   hold buffers added: 2

The scan chains before and after are given in the following table. The
others keep their lengths (1,360 or 1,361 flip-flops on ``clk_fab``, 355 and
356 on ``clk_se``).

=====  ======  =====
Chain  Before  After
=====  ======  =====
2      1,360   1,362
3      1,360   1,372
4      1,361   1,363
6      1,360   1,372
7      1,360   1,369
=====  ======  =====

3. Sign-off
===========

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``774dc6b`` on 8 threads and took 104 minutes. It built and signed off release 1.0, then applied
the patch, synthesized the patched RTL, ran the ECO stage and signed off
release 1.1 with the project's own checks on both. Every step passed::

   SIGNOFF PASS skipjack_kle: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle_eco: 28 passed; not applicable: lock, antenna,
   rebuilt, levels, faults, record
   release 1.1: strap check pass, utilization 57.70 %, SLVT 4.46 %,
   clock report pass, SCAN PASS, four-state-check pass
   9 passed, 0 failed

The record check wrote the 1.1 figures to ``runs/signoff.csv`` under the name
``skipjack_kle_eco``. The frozen check compares the 1.1 layout with the
release 1.0 layout that the same run rebuilt, and gives the following
figures. It does not count filler, so the release's final layout serves as
the start as it stands, and the figures count the change alone.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 378 s
   figures: cells_added=273 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=998
   goals: cells_moved 0 (at most 0), cells_removed 0 (at most 0), cells_added 273 (at most 320)

The check counts 998 rerouted nets against the stage's 879, since the hold
round and the router's repair passes touched some neighbours' wires too.

The two releases compare as given in the following table, both from this run.

=================================  =========================  =========================
Figure                             Release 1.0                Release 1.1
=================================  =========================  =========================
Setup slack, SS, functional        +135.0 ps                  +51.4 ps
Setup slack, SS, shift             +6,469.5 ps                +6,469.3 ps
Hold slack, FF, functional         +3.6 ps (3.587)            +3.6 ps (3.616)
Hold slack, FF, shift              +3.6 ps (3.587)            +3.6 ps (3.616)
Static drop, SS, VDD               1.92% (12.1 mV)            1.92% (12.1 mV)
Static drop, SS, VSS               2.13% (13.4 mV)            2.13% (13.4 mV)
DRC, judged markers                0                          0
DRC, stock-rule markers            60,815                     61,003
Router violations                  0                          0
Placed cells                       73,491                     73,764
Cell area                          12,674.7 µm²               12,716.4 µm²
Utilization                        57.61%                     57.70%
Registers                          19,760                     19,797
Power, workload at SS              60.58 mW                   60.64 mW
Wire length, vias                  756,965 µm, 864,350        763,165 µm, 870,423
=================================  =========================  =========================

The ECO keeps the hold margin of release 1.0. Its smallest hold slack is
still on the release's own paths, and the new ends were padded to 8 ps in
the flow. Setup falls to +51.4 ps on the read path from ``data_word`` to
``ahb_hrdata[4]``, which now passes the added OR stage of the HELD_SLOTS
read data and drives four more loads on ``data_word``:

.. code-block:: text

   0.0514 u_registers.data_word[1]$_DFFE_PP_ ahb_hrdata[4]
   0.0523 u_registers.data_word[1]$_DFFE_PP_ ahb_hrdata[1]
   0.0608 u_registers.data_word[1]$_DFFE_PP_ ahb_hrdata[3]

The paths into the new flip-flops keep at least 71.6 ps at SS in the
flow's own timing. The drop is unchanged, since the 273 cells add 0.06 mW.

4. Checks of release 1.1
========================

The checks of the ECO layout, all from the run of section 3, are given in
the following table.

=====================================  ======================================================
Check                                  Result
=====================================  ======================================================
Setup and hold, both modes, SS TT FF   pass (slack, 42 of 42 items)
Static drop, both rails                pass
DRC, LVS                               pass (0 judged markers, 7 of 7 LVS items)
Equivalence, patched synthesis         pass, every register (equiv, 6 of 6 items)
Equivalence, patched RTL               pass (rtl, 6 of 6 items)
Gate simulation                        pass (24 of 24 items)
Crossings                              pass (7 of 7 items), no new crossing
Frozen release layout                  pass (5 of 5 items)
Bench, coverage, mutants               pass, 99.0% of lines, 98.7% of branches, 30 of 30
                                       and 20 of 20 mutants
Straps and removed layers              pass, M6 20.4% and M7 4.6% of tracks, no M8 to V8 shape
Utilization, SLVT share                57.70%, 4.46% SLVT
Clock report                           pass, worst clock pin 46.5 ps at TT, 51.7 ps at SS
Scan shift through every chain         pass, 16 chains, 19,791 flip-flops, no bit wrong
Four-state reset                       pass
=====================================  ======================================================

The equivalence check pairs registers by full name. A fresh synthesis of the
patched RTL gave 194 unchanged registers another flip-flop kind, and so
another name suffix, than release 1.0, and a first run of the check failed
on 1,164 registers for want of partners. ``eco/match_register_names.py``
gives those registers their release names in a copy of the synthesis, which
is ``files.synth``, and changes nothing else. A second failure came from the
first form of the group flags, which counted only old completions while the
ECO taps every departure from the held state; the RTL was changed to the
ECO's form before this run.

5. Release run
==============

``signoff run signoff/skipjack_kle_eco.toml --release`` ran on the build of
section 3 in 39 minutes, after the record had been written, and ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS skipjack_kle_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, levels, faults

The lock check had no locked limits beside the clean clone to compare with.

6. Not met or not checked
=========================

* The project's own equivalence run of the 1.1 netlist against the patched
  RTL (``make eco-equiv``) ended undecided after 15 minutes, exit 2, with no
  relation found between the registers. Its hints come from the patched
  synthesis, whose register names differ from the release's in the 194
  suffixes above. It is not part of ``make signoff``. Sign-off's equiv and
  rtl checks, which are proofs, stand for it.
* The bench step bounds rather than predicts the count after a reset with
  traffic in flight (testbench README, section 8).
* Setup slack falls from +135.0 ps to +51.4 ps on the register read path.
* The default arm of the register read case can no longer be reached, since
  HELD_SLOTS maps the last of the sixteen word indices. Coverage lists it as
  the one uncovered line of the registers.
