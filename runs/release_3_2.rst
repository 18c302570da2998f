.. ---------------------------------------------------------------------------
.. release_3_2.rst -- release 3.2, three RTL faults mended, new layout
.. ---------------------------------------------------------------------------

===========
Release 3.2
===========

Release 3.2 mends three faults of the release 3.1 RTL and is a new layout of
both grades. The ``serial_build`` change of release 3.1 is part of ``rtl/``,
and the bench and model additions of that release are part of
``tb/added_steps.patch``. The ECO of release 3.1 stays in ``eco/`` outside
the build and CI.

1. Faults and mends
===================

1.1 Failed child's parent decrement
-----------------------------------

A failed launch with an accepted parent link decrements its parent as a
retire does (Specification, section 4.8). The materializer loaded the
failed-launch parent fields at every failed start, while a failed start of
a launch without a link may go ahead with the request of a linked one still
waiting for the tracker. When the tracker refused the waiting decrement for
two cycles, because retire reads of other slots came back, the next failed
launch overwrote its parent slot and generation. The parent then never
retired, or another slot lost a child count.

The fields now load only at a linked failure. Every other request register
of the block was read for the same pattern (a payload reloaded while its
valid waits for acceptance), and each is protected by its load condition:
the materializer's allocation, line and grid requests and slot write, the
tracker's write register, the resolver's AR register, tag entries, pickup
buffer and read-2 queue, the slot store's FIFO write, the formatter's
beats, the FIFOs, the register port's address phase and the ingress skid
buffer.

The step ``fail_parent`` of the bench (testbench README, section 11) holds
a child's failing read 1 and answers it at offsets of -4 to +20 cycles
against a burst of 16 completions, with a failed root or a failed child
with a dropped registration behind it. On the release 3.1 RTL it failed at
both grades::

   BENCH FAIL at 4676.875 ns (fail_parent): failed child with a root behind
   it, offset 1: LIVE_SLOTS reads 1 after every launch ended, expected 0, so
   failed child 119 did not release parent 102 (slot 0, generation 11)
   BENCH FAIL at 10644.375 ns (fail_parent): failed child with a dropped
   registration behind it: parent decrement lost at offset 0, read 1
   answered 0.9 clk_fab cycles after the first burst completion

1.2 Clear count after 256 clears
--------------------------------

A release write carries the clear count read before it, and a later clear
must make it miss (Interface Specification, section 7, rule 6). The count
is 8 bits, so after exactly 256 later clears a stale write matched again
and freed every held slot. The tracker now also counts the clears begun
since the last read of RELEASE, up to 256 (9 bits, saturating), and a write
acts only while that count is below 256 (Interface Specification, section
8.8). Both resets together saturate it. The 8-bit field and its read are
unchanged, and the locked bench's write of the count read before one reset
plus one still acts.

The step ``clear_wrap`` holds one slot, reads RELEASE, applies 128 fabric
and 128 dispatch resets of 10 ns without a read, and writes the count read
first. On release 3.1::

   BENCH FAIL at 8463.125 ns (clear_wrap): RELEASE write of the count 1
   read before 256 clears: HELD_SLOTS 1 to 0, expected the write ignored

1.3 Asynchronously asserted resets as synchronous clears
--------------------------------------------------------

The outputs of the three reset synchronizers rise at their pins, between
clock edges, and fed synchronous clears, enables and strobes directly: the
ingress framing clear under ``rst_se_n``, the sync resets of the registers
and resolver, the counters' clock-gate enables, the register write strobe,
the handshake synchronizers' resets and ``se_clear``. Near an edge some
flip-flops took the clear and others did not, and a ring entry could be
made of beat 0 from before the pin and beat 1 from after it. A zero-delay
simulation cannot show this.

Each synchronizer output now passes one flip-flop of its own clock
(``fab_reset_q``, ``se_cut_q``, ``se_reset_q``) before any synchronous use,
so every flip-flop takes a reset at the same edge. The synchronizer inputs
of the clear handshake keep the direct outputs, so the handshake, the
dispatch freeze and ``gen_clear`` keep their latency. The port gates still
fall with the pins and now also cover the registered copy. What the first
edge after a pin samples is dropped in the cycle the clear acts: the
ingress ring write, child registration and bad-packet event, the R beat,
and the completion intake. In test mode each registered copy is bypassed by
a kit AND-OR cell, as the synchronizers are, because the locked bench
requires the internal resets to follow their pins there. The crossing
configuration gives the reset crossing this reason.

The sign-off crossing check does not judge reset-domain crossings, so the
project's reset fan-out check (Netlist Checks, section 8) shows the cause
and the mend on the synthesized netlists:

=======================  ==========================  ==========================
Netlist                  Endpoints of the resets     Disallowed
=======================  ==========================  ==========================
Release 3.1              419                         413, in six units
Release 3.2              9                           0
=======================  ==========================  ==========================

A write whose data phase is open when ``rst_fab_n`` falls now takes effect
at the first edge after the pin while the port holds it (Interface
Specification, section 8.7). Only a RELEASE write keeps that effect.

2. Sign-off
===========

Before the mends, the release 3.1 RTL with ``serial_build`` in ``rtl/`` was
laid out by the release flow to see whether a new layout would close
without help. The flow's own setup slack after its ECO stage was +12.6 ps
at 1.0 GHz, and sign-off's timing and electrical checks read +10.2 ps setup
(``axi_arready`` into the read-2 queue count) and +4.2 ps hold, both
passing, so the release went ahead as a new layout rather than an ECO.

``make signoff`` ran from a clean clone of commit ``6745a0d``, with the
locked files beside the checkout and an empty build folder, on 8 threads.
It synthesized the RTL, ran the reset fan-out check, built the layout,
signed off the 1.0 GHz and then the 800 MHz configuration with
``--record``, and ran the project's own checks on the routed layout. The
CI run of the same commit shared the machine for its first 23 minutes, a
seed campaign of the bench for 24 minutes, and the hand-off of section 4
ran beside the 800 MHz run::

   RESET FANOUT PASS, 9 endpoints, 0 disallowed, 0 stale entries
   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   M6 straps: 72, 621 of 3038 tracks (20.4 %, limit 25 %)
   M7 straps: 15, 169 of 3645 tracks (4.6 %, limit 25 %)
   utilization          59.96 %
   SLVT cells  6447 of 80000 (8.06 %, limit 28 %)
   clk_fab  func  SS  registers 437.9 to 472.7 ps, spread  34.9 ps
   (target 50), insertion 472.7 ps (over target 450), ..., pass
   clock report: pass
   SCAN PASS, scan-check: pass in 11.4 s
   four-state-check: pass in 2.8 s
   6 passed, 0 failed
   make signoff exit 0 after 7925 s

The clock report passes, since its insertion figure is a target, and the
``clk_fab`` insertion lies 22.0 to 22.7 ps over the targets of 450, 345 and
290 ps at SS, TT and FF, where release 3.0's tree met them. The spread, which
the report judges, meets every target. The tree was not built again.

The layout of a build in the working tree from the same RTL, made before
the clean clone, has the same final DEF byte for byte.

3. Figures
==========

The figures against release 3.1 are given in the following table, from
the sign-off runs of section 2 and, for release 3.1, from its release
record.

=====================================  ========================  ========================
Figure                                 Release 3.1               Release 3.2
=====================================  ========================  ========================
Setup slack, SS, 800 MHz and 1.0 GHz   +148.6, +57.8 ps          +76.5, +46.6 ps
Hold slack, FF                         +3.1 ps                   +6.4 ps
Worst path, 800 MHz                    ``disp_ready`` to the     ``rst_fab_n`` to
                                       formatter's hold gate     ``ahb_hreadyout``
Worst path, 1.0 GHz                    ``axi_arready`` to the    the same path
                                       read-2 queue count
Static drop, 800 MHz                   VDD 1.92%, VSS 2.14%      VDD 1.92%, VSS 2.13%
Static drop, 1.0 GHz                   VDD 2.12%, VSS 2.36%      VDD 2.12%, VSS 2.36%
Power, 800 MHz and 1.0 GHz             62.51, 70.21 mW           62.19, 70.07 mW
Synthesized cells                      68,652                    69,490
Standard-cell area                     13,710 µm²                13,698 µm²
Hold cells                             2,802                     2,592
Spare cells                            740, 11 used              760, none used
Scan flip-flops                        20,855                    20,867
Launch interval, 1.0 GHz, seed 1       3.449, 3.688 cycles       3.418, 3.680 cycles
Serial flagged interval, 1.0 GHz       5.961 cycles              5.961 cycles
Coverage, lines and branches           99.0%, 98.7%              99.0%, 98.7%
Mutants caught                         28 of 30                  28 of 30
=====================================  ========================  ========================

The worst 1.0 GHz path stays ``axi_arready`` into the read-2 queue count
(``u_resolver.queue_count[6]``). At 800 MHz the worst path is now the port
gate of ``ahb_hreadyout``, which falls with ``rst_fab_n`` and is timed by
the reset pin's maximum delay of 1,000 ps less the port's 680 ps. In release
3.1 that output took the synchronizer output instead of the pin. The worst
internal path at 800 MHz is ``ahb_hwdata[7]`` into ``u_tracker.release_all``
at +171.8 ps, through the new release rule. Hold is set by scan links, at FF from a
tracker generation bit to the scan input of the next.

The surviving mutants are 19, bit 1 of the materializer's slot flag set
held at 0 (mutant 20 of release 3.1), and 25, the tracker group enable held
by a registration (mutant 26 of release 3.0), which ``make mutant-proof``
again proves equivalent on the release 3.2 tracker (EQUIVALENT in 44 s,
and ``make mutant-proof-fail`` NOT-EQUIVALENT). Mutant 19 has no proof.

The seed campaign (``make bench-campaign``) ran every run of both design
files with seeds 1 to 10 under Verilator and the four-state simulator, 480
runs, all passed, the new steps included. ``make launch-table`` gives
launch goal ratios of 0.850 to 0.873 at 800 MHz and 0.855 to 0.871 at
1.0 GHz at the 64-cycle trip, 0.919 to 0.925 at the 80-cycle trip at
1.0 GHz, and flagged intervals of 4.542 to 4.611 cycles against the design
rate of 4.467.

4. Hand-off
===========

On the clean clone's build, ``make handoff``, ``make check-handoff``,
``make check-stack`` and ``make compare-models`` passed (0 of 9 runs
failed, at most +0.41 ps optimistic, at ``disp_data[39]`` at TT), and
``make compare-abstracts`` against the views of release 3.0, built by
``make release-3-0-views`` from commit ``381d72e``, found the 1,305 pins and
the outline equal (0 differences). Release 3.1 kept the abstract of release
3.0.

5. Landing checks
=================

``.ci/run`` on a clean clone of ``6745a0d`` with an empty HOME passed 6 of
6 in 22 minutes 47 seconds, with the first sign-off run of section 2 beside
it. The function run took 1,367 s of it, and the reset fan-out check 8 s.

7. Release runs
===============

``signoff run --release`` of both configurations ran one at a time on the
``make signoff`` build, in a checkout of the release commit ``be52f0d``,
which adds ``runs/signoff.csv`` and documents to ``6745a0d``::

   PASS  lock         3 of 3 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS skipjack_kle_1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS skipjack_kle: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults (lock 3 of 3, record 24 of 24)

The 1.0 GHz run took 58 minutes, and the 800 MHz run 65 minutes.


8. Not run or open
==================

* The test-mode path through the new bypass cells is checked only by the
  locked bench's test-mode steps, the scan shift check and the four-state
  check, not by the reset fan-out check, which traces the functional mode.
* ``fail_parent`` cannot tell on a good block which tries met the refused
  decrement, and no cascade of failed parents is placed. ``clear_wrap``
  writes after exactly 256 clears only.
* The completion-count bound of 276 ``clk_fab`` edges under parent cascades
  (Interface Specification, section 8.5) rests on the reading of the
  tracker's intake rule and a simulation of one cascade pattern, not on a
  proof, and the bench's event latency of 80 ``clk_fab`` cycles is shorter,
  since no bench step runs parallel cascades.
