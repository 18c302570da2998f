.. ---------------------------------------------------------------------------
.. release_3_4.rst -- release 3.4, release window after both resets
.. ---------------------------------------------------------------------------

===========
Release 3.4
===========

Release 3.4 mends one fault of the release 3.3 RTL and is a new layout of
both grades from ``rtl/``. The ECO of release 3.1 stays in ``eco/`` outside
the build and CI, and its targets still run at commit ``617acf4``.

1. Fault and mend
=================

Rule 6 of the Interface Specification, section 7, has software write the
clear count read in step a, and a count read before a later clear must never
match. In release 3.3 both resets together set the clear count to 0 and
closed the release window, so the first read of RELEASE after them opened a
fresh window with no clears counted. A count read before both resets then
matched again after as few clears of one domain as it was above the new
count, and its write freed the slots of launches held after the resets whose
kernels still ran. Without a read after both resets the window stayed closed
and the write was ignored.

Both resets now leave the window open with its count of clears at 256. A
read after them changes nothing, the first write is ignored and closes the
window, and only a read after that write opens a fresh one. The first release
after power-up or after both resets therefore needs the steps of rule 6
twice, which software that follows rule 6 does unchanged, since it reads
HELD_SLOTS after each write and starts again while a slot is held.

The new bench step ``release_reset_both`` holds slots with ``rst_se_n`` alone
and checks the first write after power-up and a count read before both resets
and written after as many clears, with and without reads of RELEASE between
(testbench README, section 13). On the release 3.3 RTL it fails in both
grades::

   BENCH FAIL at 556.875 ns (release_reset_both): first write after power-up:
   RELEASE write of the count 1: HELD_SLOTS 1 to 0, expected the write ignored
   BENCH FAIL at 2310.625 ns (release_reset_both): count from before both
   resets, read between: RELEASE write of the count 2: HELD_SLOTS 2 to 0,
   expected the write ignored

The case without a read between passes on release 3.3, whose window was then
closed. The reference model keeps the window as the tracker does, and the
bench's release task and round 4 of ``held_slots`` start the steps of rule 6
again where no write has followed power-up or both resets. The message model
gives the same rule to its software agent, and a case that closes the window
at both resets again, with three resets, is caught on "held slot released
while its abandoned launch can still send" (``make model``).

2. Layout
=========

The layout of the mended RTL took three trials before the release run, given
in the following table. Slack is the flow's own at 1.0 GHz unless marked as
sign-off's.

=======  ====================  ======================================================  =================================
Trial    Stopped at            Cause                                                   Change for the next trial
=======  ====================  ======================================================  =================================
1        Global route          One gcell edge 2 tracks over (21 of 19) at (139.1,      Soft blockage of 6 µm at the low
                               23.4) µm, at the lower corner of the low staging        staging macro's corner, the
                               macro's pin edge, the mirror of the corner that         mirror of the high one's
                               release 3.3 blocked on the high staging macro
2        Clock tree            No tree net within 120 µm of the tracker macro's clock  The wider pass of the macro
                               pin arrived early enough for its 40 ps lead by          hook-up takes nets up to 10 ps
                               estimate. The nearest lay 54 to 94 µm off and 0.4 to    late by estimate
                               7.2 ps late, the first early one 144 µm off
3        Sign-off slack,       ``rst_fab_n`` to ``ahb_hreadyout`` 323.1 ps against     The routed repair reads the
         800 MHz               320 ps at SS (-3.1 ps). The reset pins' 1,000 ps is     800 MHz grade's reset-to-output
                               the same in both grades, and the 800 MHz output         room
                               delays are longer, so the flow's 1.0 GHz timing left
                               136 ps less room unseen on the AHB port
=======  ====================  ======================================================  =================================

In trial 2 the timed pick chose a trunk net 94 µm from the pin and clocked
the macro at 209.0 ps against its target of 207.1 ps at the fast corner. In
the release layout the routed repair fixed 279 ends under their margin in
its first round, and ``signoff run --only slack`` on the working tree's build
read +11.6 ps at 800 MHz and +26.7 ps at 1.0 GHz, hold +3.1 ps.

The layout built in the working tree has the same final DEF, byte for byte,
as the one that ``make signoff`` built.

3. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``fca1fbf``, with the
locked files beside the checkout and an empty build folder, on 8 threads.
It synthesized the RTL, ran the reset fan-out check, built the layout,
signed off the 1.0 GHz and then the 800 MHz configuration with
``--record``, and ran the project's own checks on the routed layout. CI of
commit ``6cd3255`` shared the machine for the first 37 minutes of the first
sign-off run::

   RESET FANOUT PASS, 9 endpoints, 0 disallowed, 0 stale entries
   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   M6 straps: 72, 621 of 3038 tracks (20.4 %, limit 25 %)
   M7 straps: 15, 169 of 3645 tracks (4.6 %, limit 25 %)
   utilization          60.12 %
   SLVT cells  7046 of 81324 (8.66 %, limit 28 %)
   clk_fab  func  SS  registers 394.3 to 436.8 ps, spread  42.5 ps
   (target 50), insertion 436.8 ps (target 450), ..., pass
   clk_fab  func  TT  registers 305.2 to 340.0 ps, spread  34.8 ps
   (target 38), insertion 340.0 ps (target 345), ..., pass
   clk_fab  func  FF  registers 257.2 to 290.3 ps, spread  33.0 ps
   (target 32), insertion 290.3 ps (over target 290), ..., FAIL
   clock report: FAIL
   === layout-checks FAILED
   scan structure: 16 chains, 20868 flip-flops ... pass
   four-state-check: pass in 2.4 s
   5 passed, 1 failed

The run took 188 minutes. The clock report fails on the ``clk_fab``
register spread at FF alone. Its extremes are one gated group of the
resolver's ``pickup_buffer[1]`` fields at 257.2 to 259.6 ps and the
materializer's ``descriptor_fields`` at 289.8 to 290.3 ps, and between the
first and the 99th percentile the registers lie within 22.8 ps (262.5 to
285.3 ps). The miss stands in ``signoff/pending``, and no attempt was made
on this tree. The tree is shallower than that of release 3.3, whose spread
missed at SS and TT, and the registers around the tracker macro arrive about
60 ps earlier at the fast corner (the macro's target, 40 ps ahead of them,
fell from 267.9 to 207.1 ps).

4. Figures
==========

The figures against release 3.3 are given in the following table, from the
sign-off runs of section 3 and, for release 3.3, from its release record.

=====================================  ========================  ========================
Figure                                 Release 3.3               Release 3.4
=====================================  ========================  ========================
Setup slack, SS, 800 MHz and 1.0 GHz   +125.2, +11.2 ps          +11.6, +26.7 ps
Hold slack, FF                         +5.8 ps                   +3.1 ps
Worst path, 800 MHz                    ``ahb_hready`` to the     ``rst_fab_n`` to
                                       AHB address phase         ``ahb_hreadyout``
Worst path, 1.0 GHz                    the same path as at       ``ahb_hready`` to the
                                       800 MHz                   AHB address phase
Static drop, 800 MHz                   VDD 1.94%, VSS 2.16%      VDD 1.92%, VSS 2.13%
Static drop, 1.0 GHz                   VDD 2.14%, VSS 2.39%      VDD 2.12%, VSS 2.35%
Power, 800 MHz and 1.0 GHz             62.58, 70.31 mW           62.32, 69.95 mW
Synthesized cells                      69,214                    69,054
Standard-cell area                     13,915 µm²                13,770 µm²
Hold cells                             3,400                     3,141
Spare cells                            760, none used            760, none used
Scan flip-flops                        20,868                    20,868
clk_fab spread, SS and FF              56.3, 29.6 ps             42.5, 33.0 ps
clk_fab insertion, SS                  522.8 ps                  436.8 ps
clk_se insertion, SS                   239.3 ps                  331.1 ps
Launch interval, 1.0 GHz, seed 1       3.449, 3.688 cycles       3.449, 3.688 cycles
Serial flagged interval, 1.0 GHz       5.961 cycles              5.961 cycles
Coverage, lines and branches           99.0%, 98.75%             99.0%, 98.75%
Mutants caught                         28 of 30                  28 of 30
=====================================  ========================  ========================

Hold is set at FF by the path from ``u_ingress.reg_parent_gen[3]`` to
``u_tracker.reg_gen_q[3]``. The tracker's release window adds no flip-flop
and is not among the worst paths.

The surviving mutants are 19, bit 1 of the materializer's slot flag set
held at 0, and 25, the tracker group enable held by a registration, as in
release 3.3. ``make mutant-proof`` proves mutant 25 equivalent on the
release 3.4 tracker (EQUIVALENT in 40 s), and ``make mutant-proof-fail``
gives NOT-EQUIVALENT (in 1,276 s with a sign-off run beside it). Mutant 19
has no proof.

The seed campaign (``make bench-campaign``) ran every run of both design
files with seeds 1 to 10 under Verilator and the four-state simulator on the
bench and RTL of commit ``6f6c7ba``, 480 runs in 281 s with four jobs. All
240 passed under the four-state simulator and 239 of 240 under Verilator.
Run 9 of ``design_1ghz.json`` with seed 5 fails::

   BENCH FAIL at 3228.500 ns (reset_se,cut_se,parents_se): read of address
   470240005b80, which no launch needs

A reset pin delay of exactly one period drops ``rst_se_n`` at the
``clk_fab`` edge that takes beat 1 of a packet, and the bench's reset
process runs first in that instant, so the model drops the packet that the
block takes whole. The stimulus is the locked bench's, the bench before this
release passes the same run, and the run stays listed as a miss (testbench
README, section 13.6). ``make launch-table`` on that campaign gives launch
goal ratios of 0.840 to 0.882 at 800 MHz and 0.858 to 0.872 at 1.0 GHz at the
64-cycle trip, 0.920 to 0.926 at the 80-cycle trip at 1.0 GHz, and flagged
intervals of 4.542 to 4.611 cycles against the design rate of 4.467.

``make model`` passed both Murphi models and all five cases, the new one
included (launch protocol 8,361,468 states in 190.6 s, pipeline 136,126 in
45.9 s). The launch protocol model with three resets passes in 658 s, over
the 300 s of ``make model``, so it keeps two, and the case of the old rule
raises them to three.

5. Hand-off
===========

On the working tree's build of the release layout, ``make handoff``,
``make check-handoff``, ``make check-stack`` and ``make compare-models``
passed (0 of 9 runs failed, at most +0.99 ps optimistic, at
``disp_data[177]`` at SS). ``make compare-abstracts`` against the views of
release 3.0, built by ``make release-3-0-views`` from commit ``381d72e``,
found the 1,305 pins and the outline equal (0 differences).

6. Landing checks
=================

``.ci/run`` on a clean clone of ``6cd3255`` with an empty HOME passed 6 of 6
in 2,246 s (37 minutes 26 seconds), with the 1.0 GHz sign-off run of section
3 beside it. The function run took all of it, and the layout steps ended
first.

7. Not run or open
==================

* The clock report fails on the ``clk_fab`` spread at FF, 33.0 ps against
  32, and the miss stands in ``signoff/pending``. No attempt was made on the
  tree of this layout.
* ``signoff run --release`` was not run for either grade.
* The seed campaign fails one run of 480 in the locked bench's reset
  stimulus (section 4).
* The ``clk_se`` insertion grew by 92 ps at SS against release 3.3, and its
  cause was not examined.
* A RELEASE write while ``gen_clear`` lasts (Design Review, finding W2) and
  another agent's write between steps a and c (findings Z4 and W3) are not
  tested by the project's bench.
* The faulty copies of the serial steps were not run on this RTL.
