.. ---------------------------------------------------------------------------
.. release_3_3.rst -- release 3.3, two RTL faults mended, new layout
.. ---------------------------------------------------------------------------

===========
Release 3.3
===========

Release 3.3 mends two faults of the release 3.2 RTL and is a new layout of
both grades from ``rtl/``. The ECO of release 3.1 stays in ``eco/`` outside
the build and CI, and its targets still run at commit ``617acf4``.

1. Faults and mends
===================

1.1 A read of RELEASE after the clears
--------------------------------------

Rule 6 of the Interface Specification, section 7, has software write the
clear count read in step a, and any later clear must make that write miss,
also after 256 clears bring the 8-bit count back. Release 3.2 guarded the
8-bit compare with a count of the clears since the last read of RELEASE,
which every read restarted. A read after 256 clears, by the releasing agent
or by another, therefore made the stale count valid again, and the write
freed the slots of the later clears.

The tracker now keeps a release window. A read of RELEASE opens it only
when none is open, every write of RELEASE closes it, acted on or not, and
both resets together close it. The count of clears, 9 bits and saturating,
runs from the edge that opens the window, and a write acts only with the
window open and fewer than 256 clears behind it. The 8-bit field, its read,
and the locked bench's write of the count read plus one after a single
reset are unchanged. A first form restarted the count only at the opening
read, which put the AHB address decode on the count's path, and 1.0 GHz
sign-off timing of a trial layout read +13.9 ps on it. The released form
restarts the count at every edge at which the window is closed or closing,
with the same outcome for every read and write, and the path left the worst
list.

The step ``release_reread`` holds one slot, reads RELEASE, applies 256
resets of one domain, and reads RELEASE again after them or after 128 of
them before writing the first count. On release 3.2 at 1.25 ns::

   BENCH FAIL at 8871.875 ns (release_reread): read after 256 clears:
   RELEASE write of the count 1 read before 256 clears: HELD_SLOTS 1 to 0,
   expected the write ignored

1.2 Fabric reset released one edge late
---------------------------------------

Release 3.2 gave each synchronous reset a registered copy of its
synchronizer output, so that every flip-flop takes the reset at the same
edge. The copy also delayed the release by an edge, so the registers, the
AR register, tag table and R stage, and the port gate of ``ahb_hreadyout``
and ``axi_rready`` left reset at the fourth ``clk_fab`` edge after
``rst_fab_n`` rose, where section 8.7 of the Interface Specification gave
three. ``se_cut_q`` and ``se_reset_q`` added the same edge to their
releases.

Each copy is now the second stage of a chain of its own, whose first stage
the pin presets beside the synchronizer's. It asserts at the first edge after
the pin and releases at the same edge as the synchronizer. A first form
sampled the synchronizer's own first stage and failed sign-off's crossing
check on a trial layout::

   FAIL  crossings    6 of 7 items passed
   fail reset/rst_fab_n: ... stage 1 of 2
   (u_reset_control.u_fab_reset_sync.meta) must feed one flip-flop of its
   own clock and nothing else, and feeds u_reset_control.fab_reset_q,
   u_reset_control.u_fab_reset_sync.stable

With the separate first stage the check passes. The step ``reset_exit``
releases ``rst_fab_n`` at 16 phases of ``clk_fab`` with an AHB read of ID
behind it. On release 3.2 every phase fails in both grades::

   BENCH FAIL at 287.188 ns (reset_exit): rst_fab_n phase 0: read of ID
   with its address phase at the first clk_fab edge after the pin rises
   ends at edge 4, expected by edge 3

The step also prints the ``clk_se`` edge at which ``cmpl_ready`` returns
after ``rst_se_n`` alone, 15 and 14 on release 3.2 at 1.25 and 1.0 ns and
14 and 13 now (testbench README, section 12).

The reset fan-out check of the synthesized netlist finds 11 sources (the
three new first stages added), 9 endpoints and 0 disallowed.

2. Layout
=========

The first layout of the released RTL stopped at global route. One gcell
edge at (163.6, 20.0) µm was two tracks over the derated capacity, above the
one track that the flow allows at a macro pin edge, and eight more edges
were at that one track, all within 6 µm of the lower corner of the high
staging macro's pin edge, where its pin wires meet the port band's wires to
the R pins. A soft placement blockage of 6 µm on each side of that corner
left one edge one track over, and the layout went on to detailed routing.
The earlier trial with the first form of the release window had routed
clean without it, so the hot spot moves with small changes of the netlist.

The layout built in the working tree before the clean clone has the same
final DEF, byte for byte, as the one that ``make signoff`` built.

3. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``9c82e53``, with the
locked files beside the checkout and an empty build folder, on 8 threads.
It synthesized the RTL, ran the reset fan-out check, built the layout,
signed off the 1.0 GHz and then the 800 MHz configuration with
``--record``, and ran the project's own checks on the routed layout. CI of
the same commit shared the machine for 27 minutes of the first sign-off
run, a function run of sign-off for 49 minutes and a seed campaign for 25::

   RESET FANOUT PASS, 9 endpoints, 0 disallowed, 0 stale entries
   SIGNOFF PASS skipjack_kle_1ghz: 28 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS skipjack_kle: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   M6 straps: 72, 621 of 3038 tracks (20.4 %, limit 25 %)
   M7 straps: 15, 169 of 3645 tracks (4.6 %, limit 25 %)
   utilization          60.45 %
   SLVT cells  3511 of 81407 (4.31 %, limit 28 %)
   clk_fab  func  SS  registers 466.6 to 522.8 ps, spread  56.3 ps
   (target 50), insertion 522.8 ps (over target 450), ..., FAIL
   clk_fab  func  TT  registers 364.7 to 403.8 ps, spread  39.1 ps
   (target 38), ..., FAIL
   clock report: FAIL
   === layout-checks FAILED
   scan structure: 16 chains, 20868 flip-flops ... pass
   four-state-check: pass in 3.6 s
   5 passed, 1 failed

The clock report fails on the ``clk_fab`` register spread at SS and TT,
and the insertion lies 49.5 to 72.8 ps over its targets at every corner.
Section 6 gives the cause as far as it was found and the attempts on the
tree.

4. Figures
==========

The figures against release 3.2 are given in the following table, from the
sign-off runs of section 3 and, for release 3.2, from its release record.

=====================================  ========================  ========================
Figure                                 Release 3.2               Release 3.3
=====================================  ========================  ========================
Setup slack, SS, 800 MHz and 1.0 GHz   +76.5, +46.6 ps           +125.2, +11.2 ps
Hold slack, FF                         +6.4 ps                   +5.8 ps
Worst path, 800 MHz                    ``rst_fab_n`` to          ``ahb_hready`` to the
                                       ``ahb_hreadyout``         AHB address phase
Worst path, 1.0 GHz                    ``axi_arready`` to the    the same path as at
                                       read-2 queue count        800 MHz
Static drop, 800 MHz                   VDD 1.92%, VSS 2.13%      VDD 1.94%, VSS 2.16%
Static drop, 1.0 GHz                   VDD 2.12%, VSS 2.36%      VDD 2.14%, VSS 2.39%
Power, 800 MHz and 1.0 GHz             62.19, 70.07 mW           62.58, 70.31 mW
Synthesized cells                      69,490                    69,214
Standard-cell area                     13,698 µm²                13,915 µm²
Hold cells                             2,592                     3,400
Spare cells                            760, none used            760, none used
Scan flip-flops                        20,867                    20,868
clk_fab spread, SS                     34.9 ps                   56.3 ps
clk_fab insertion, SS                  472.7 ps                  522.8 ps
Launch interval, 1.0 GHz, seed 1       3.418, 3.680 cycles       3.449, 3.688 cycles
Serial flagged interval, 1.0 GHz       5.961 cycles              5.961 cycles
Coverage, lines and branches           99.0%, 98.7%              99.0%, 98.75%
Mutants caught                         28 of 30                  28 of 30
=====================================  ========================  ========================

The worst path of both grades is ``ahb_hready`` into
``u_registers.data_word[7]``, the capture of the AHB address phase, behind
two HB4 hold buffers of 80 ps each that the input's hold budget needs at
FF. The port's output gate of ``rst_fab_n`` to ``ahb_hreadyout`` has
+138.2 ps at 800 MHz. Hold is set by scan links, at FF from one resolver
tag-entry flip-flop to the scan input of another. The release window's own
path, from the AHB address decode into the count of clears, read +13.9 ps at
1.0 GHz on trial 2 with the first form of the window and is no longer among
the worst paths.

The surviving mutants are 19, bit 1 of the materializer's slot flag set
held at 0, and 25, the tracker group enable held by a registration, as in
release 3.2. ``make mutant-proof`` proves mutant 25 equivalent on the
release 3.3 tracker (EQUIVALENT in 33 s), and ``make mutant-proof-fail``
gives NOT-EQUIVALENT (in 1,235 s with the sign-off runs beside it). Mutant
19 has no proof.

The seed campaign (``make bench-campaign``) ran every run of both design
files with seeds 1 to 10 under Verilator and the four-state simulator, 480
runs, all passed, the new steps included, in 1,506 s with four jobs. ``make
launch-table`` gives launch goal ratios of 0.840 to 0.882 at 800 MHz and
0.858 to 0.872 at 1.0 GHz at the 64-cycle trip, 0.920 to 0.926 at the
80-cycle trip at 1.0 GHz, and flagged intervals of 4.542 to 4.611 cycles
against the design rate of 4.467.

5. Hand-off
===========

On the clean clone's build, ``make handoff``, ``make check-handoff``,
``make check-stack`` and ``make compare-models`` passed (0 of 9 runs
failed, at most +0.64 ps optimistic, at ``disp_data[62]`` at SS).
``make compare-abstracts`` against the views of release 3.0, built by ``make
release-3-0-views`` from commit ``381d72e`` (491 s), found the 1,305 pins
and the outline equal (0 differences).

6. Clock tree
=============

The ``clk_fab`` tree is about 60 ps deeper than that of release 3.2. The
tree builder's own estimate after the build was 494.6 to 515.7 ps with 2,429
buffers, where release 3.2 had 433.6 to 454.6 ps with 2,097, and on the
paths compared the trunk below the root buffer has eight levels in place of
six. The register spread is set by a few groups at either end. The latest
registers, 518 to 523 ps at SS, are those behind the clock gates of the
resolver's queue entries 14, 24 and 35, and the earliest, 466 to 469 ps,
those of the slot store's queue entries 3 and 4. Between the first and the
99th percentile the registers lie within 27 ps. In shift mode, in which the
gates pass the clock unconditionally, the latest register is at 502.5 ps
and the spread 35.9 ps.

The flow evens the trees out twice, on placement estimates after the build
and on the extracted wires in the ECO stage. On the routed wires the step
tried one round, which brought the skew by its own measure from 131.1 to
119.4 ps, and took it back because hold slack fell from +3.2 to -6.2 ps.
The attempts on the tree are given in the following table, each a full
flow from the same RTL in a worktree of its own, judged by the project's
clock report on the flow's own extraction. That extraction read 55.0 ps of
spread at SS on the release layout, against 56.3 ps on sign-off's.

=========  =====================================================  ==========================  ==================
Attempt    Change and reason                                      Builder's estimate          Spread at SS
=========  =====================================================  ==========================  ==================
Release    none                                                   494.6 to 515.7 ps           55.0 ps
A          Evening steps without timing, so that the hold guard   494.6 to 515.7 ps           55.0 ps, no change
           cannot take the routed round back, since the ECO
           rounds after it repair hold
B          Evening skew 10 ps in place of 20, to make the steps   494.6 to 515.7 ps           55.0 ps, no change
           work the outlying branches harder
C          Builder skew bound 15 ps in place of 25, to build the  494.6 to 515.7 ps           55.0 ps, no change
           tree tighter from the start
=========  =====================================================  ==========================  ==================

In every attempt the routed round was taken back again at -6.2 ps of hold,
also without timing. Attempts A and B gave one and the same final DEF, which
differs from the release's but gives the same builder estimate, flow timing
and spread, and attempt C gave the release's DEF byte for byte, so the
builder's bound did not bind. The cause of
the deeper trunk was not found, and the spread is listed as a miss with its
figure (Specification, section 7.1.3). A fix would have to change the tree
itself, for example by moving the clock gates of the late queue entries to
an earlier tap after the build, and was not tried, since any change of the
layout needs both sign-off runs again.

7. Landing checks
=================

``.ci/run`` on a clean clone of ``9c82e53`` with an empty HOME passed 6 of
6 in 26 minutes 41 seconds, with the first sign-off run of section 3 beside
it. The function run took 1,601 s of it, and the reset fan-out check 9 s.

8. Release runs
===============

``signoff run --release`` of the 1.0 GHz configuration was started at
23:06 on the ``make signoff`` build, in a checkout of the release commit
``bd99d1c``, which adds ``runs/signoff.csv`` and the picture to
``9c82e53``. After 130 minutes it had passed 22 checks and found 3 not
applicable, and none had failed::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      ...
   PASS  ir           2 of 2 items passed, 6294 s

Two timing audits at SS (``timing/func/SS/audit.tcl`` and its shift twin),
each on one thread, had then run for 30 minutes, and the exceptions, clock,
constraint, goal, fault and record checks had not reported. The run was
stopped unfinished when the release landed, and the 800 MHz release run was
not started, so neither release run has a verdict. The 3.2 release runs took
58 and 65 minutes with no other load.

9. Not run or open
==================

* The clock report fails on the ``clk_fab`` spread at SS and TT (section 6).
* Neither release run ended (section 8).
* ``release_reread`` reads RELEASE again after 128 or 256 clears only, by
  the agent that releases, with one slot held. Another agent's write
  between steps a and c (Design Review, finding Z4) and a read while
  ``gen_clear`` lasts (finding Z5) are not tested.
* Two chains that resolve one edge apart when a pin rises near an edge
  (finding Z2) are not simulated, since a zero-delay simulation cannot show
  them.
* The review of the changes read their first form, and the released form
  was not reviewed again (Design Review, section 9).
* ``make picture-route`` was not run again, so ``runs/layout_routed.png``
  shows the release 3.2 layout.
* The faulty copies of the serial steps were not run on this RTL.
