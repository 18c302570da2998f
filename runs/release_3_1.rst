.. ---------------------------------------------------------------------------
.. release_3_1.rst -- release 3.1, serial_build as a metal-only ECO
.. ---------------------------------------------------------------------------

===========
Release 3.1
===========

Release 3.1 adds CONTROL bit 1, ``serial_build``, which turns the two-launch
build of release 3.0 off, so that software can fall back to one launch at a
time (Interface Specification, section 8.3, and Specification, section
4.6.1). It is made as a metal-only ECO of eleven spare cells on the routed
release 3.0 database. ``rtl/``, ``tb/``, ``model/``, ``flow/`` and the two
grades' configurations are those of release 3.0, so make rebuilds the 3.0
database. The RTL, bench and model change is ``eco/serial_build.patch``,
which make applies to a copy, the ECO is ``eco/serial_build.tcl``, and each
grade has its own configuration, ``signoff/skipjack_kle_eco.toml`` and
``signoff/skipjack_kle_1ghz_eco.toml``, with the locked limits, a
``[frozen]`` table on the 3.0 layout and goals of its own.

1. Sign-off
===========

``make signoff`` ran from a clean clone of commit ``c0736c2``, with the
locked limits beside the checkout and an empty build folder, on 8 threads,
and took 74 minutes. It synthesized the RTL of release 3.0, rebuilt its
routed database and checked the DEF against release 3.0, applied the patch,
synthesized the patched RTL with the register names of release 3.0, ran the
ECO, ran the sign-off command of both ECO configurations side by side with
``--record``, and then the project's own checks on the 3.1 layout. Six of
its seven steps passed. The kernel's out-of-memory killer stopped the
800 MHz sign-off run about seven minutes in, after its design check and
while the equivalence checks of both runs were running, with nothing but
the two sign-off runs on the machine::

   make[2]: *** [eco/eco.mk:133: eco-signoff-run] Killed
   SIGNOFF PASS skipjack_kle_1ghz_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record
   eco-base-check: build/flow/final.def equals the final DEF of release 3.0
   strap check: pass (M6 20.4 %, M7 4.6 %)
   utilization 59.99 %
   SLVT cells  3813 of 78960 (4.83 %, limit 28 %)
   clock report: pass
   layers compared: 39, changed: 12 (M2 to M7, V1 to V6)
   no layer beyond M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6 changed
   SCAN PASS, scan-check: pass in 13.1 s
   four-state-check: pass in 2.1 s
   6 passed, 1 failed

The 800 MHz configuration was then signed off alone on the same build, with
the same checkout and ``--record``, the command that the failed step runs:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed, 577 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS skipjack_kle_eco: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record

``eco/eco.mk`` now runs the two sign-off runs one after the other (commit
``5188616``), and writes the 3.1 GDS again only when its DEF changes, since
the mask step had rewritten it, with equal content, while the 800 MHz run
was reading the layout. A ``make signoff`` with the sequential runs was not
repeated in this release.

The release commit ``0c5416d`` adds to ``c0736c2`` the records and
documents, and the change of ``eco/eco.mk`` above. ``signoff run --release``
of both ECO configurations then ran on the same build with the checkout at
``0c5416d``, one at a time:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 316 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS skipjack_kle_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS skipjack_kle_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both release runs compared the locked files and reproduced every recorded
figure. The 1.0 GHz run took 46 minutes and the 800 MHz run, started after
it, 52 minutes. The hand-off of section 7 ran beside the first, and
nothing beside the second.

The worst paths of each grade are given in the following table.

============  ===================================================================================
Grade, check  Worst path
============  ===================================================================================
800 MHz,      +148.6 ps at SS, ``disp_ready`` to the enable of the formatter's hold register
setup         clock gate, as in release 3.0. The ECO's read path, ``data_word[1]`` to
              ``ahb_hrdata[1]``, is the worst output at +188.1 ps
1.0 GHz,      +57.8 ps at SS, ``axi_arready`` to the read-2 queue count
setup         (``u_resolver.queue_count[6]``), as in release 3.0. The worst output is the
              ECO's read path, ``data_word[1]`` to ``ahb_hrdata[1]``, at +74.1 ps
Both, hold    +3.1 ps at FF, ``scan_in[13]`` to the scan input of
              ``u_resolver.launch_context[29].lines[4]``, as in release 3.0
============  ===================================================================================


2. Base database
================

The ECO starts from the routed database that make builds from the tree's
3.0 files. Its final DEF was built twice, in the working build and in a
clean clone checked out at the release 3.0 commit ``381d72e``, and both had
the same SHA-256, which ``eco/base_def.sha256`` keeps::

   3dcb87ab3094a3988a586b6edfbd2f1a9ca61e5c45be54c0bc8a76ff0d3398a9

``make eco-base-check`` compares the rebuilt DEF with it on every ``make
signoff``, and ``make eco-base-check-selftest`` fails it on a copy with one
cell moved. The routed databases of both builds were equal byte for byte
too. GDS files carry their write time, so they are compared layer by layer
(section 5).

3. ECO stage
============

``eco/serial_build.tcl`` runs on ``10_finish.odb`` of the base and writes
the 3.1 database, DEF, netlist, chain report and spare lists into
``build/eco/flow``. It took about 30 s on 8 threads. In order, it:

1. Finds its taps by query: the AO32 that writes ``control_arcache[0]``
   (write select, inverted select and inverted reset), the buffered copy of
   ``ahb_hwdata[1]``, the QN of ``data_word[3:0]``, the register-map decode
   of the read multiplexer (``eco/read_select.py``, which evaluates every
   net of the read cone that depends only on ``data_word``), the last OR
   gate of ``ahb_hrdata[1]``, and the QN of ``status_fresh`` and of both
   ``build_busy`` flip-flops.
2. Takes the free spare of each kind nearest its tap off its tie, and
   renames the spare flip-flop to the register's synthesized name.
3. Clocks the register from the ``clk_fab`` leaf of ``control_enable``,
   with that flip-flop's scan enable, and stitches it into the shortest
   ``clk_fab`` chain ahead of the member nearest to it, through a spare
   buffer. The stage stops if the ``clk_fab`` chains then differ by more
   than one (``make eco-chain-selftest`` sees it stop).
4. Destroys the wires of the 32 touched nets, routes them again
   incrementally, checks that the instance count is unchanged and that no
   antenna rule is broken, and reads the new paths in both grades.

The log of the stage in the run of section 1 gives:

.. code-block:: text

   spare spare_12_SDFHx1_0   SDFHx1   at 148.80  61.42 um,  6.5 um from its tap, register
   register: spare_12_SDFHx1_0 renamed u_registers.control_serial_build$_SDFFE_PP0P_
   spare spare_36_AO32x1_0   AO32x1   at 149.47  53.05 um,  6.7 um from its tap, serial_build next state
   read data into remap10130/A: setup slack 67.5 ps at SS
   read data into remap10130/B: setup slack 69.1 ps at SS
   spare spare_34_AO21x1_0   AO21x1   at 153.20  69.25 um,  5.6 um from its tap, CONTROL bit 1 read data
   spare spare_00_NAND2x1_0  NAND2x1  at 115.99  89.23 um, 15.3 um from its tap, build busy
   spare spare_19_AO21x1_0   AO21x1   at 161.14  93.28 um, 15.7 um from its tap, serial wait
   chain 4: register stitched ahead of u_packet_ring.b_address[0]$_DFF_P_, flip-flop 1040 of 1438, 57.8 um away
   nets routed again: 32
   --- new paths with skipjack_kle_1ghz_func.sdc
   setup slow      199.8 ps through u_registers.control_serial_build$_SDFFE_PP0P_/D
   setup slow       91.7 ps through _070831_/A
   setup slow       34.5 ps through ahb_hrdata[1]
   hold  fast       11.3 ps through u_registers.control_serial_build$_SDFFE_PP0P_/D
   hold  fast       25.3 ps through u_registers.control_serial_build$_SDFFE_PP0P_/SI
   hold  fast       32.1 ps through u_packet_ring.b_address[0]$_DFF_P_/SI
   --- new paths with skipjack_kle_func.sdc
   setup slow      313.8 ps through u_registers.control_serial_build$_SDFFE_PP0P_/D
   setup slow      341.7 ps through _070831_/A
   setup slow      148.5 ps through ahb_hrdata[1]
   chain lengths on clk_fab: 1438 to 1439
   spares used: 11
   spares left on their ties: 729

The slacks are the flow's own, on its extraction, and ``_070831_`` is the
gate of the head decision that reads ``status_fresh``. Hold at FF is the
same in both grades. ``ahb_hrdata[1]`` lost 34.6 ps at SS in the flow's
timing, the cost of one AO21 on the read path, and sign-off reads +74.1 ps
on that port at 1.0 GHz, where release 3.0's worst read-data port had
+92.1 ps (``ahb_hrdata[3]``).

The read term joins the OR input with more slack. The register's weak
output drives only cells beside it, and two spare buffers take the bit to
the materializer and to the scan chain. A first version hung the wait on
``status_ready``, three gates from the ``build_busy`` flip-flops, and drove
the bit's long wires from the register itself. The flow then read -63.4 ps
at SS (1.0 GHz) on the start decision and -44.4 ps on ``ahb_hrdata[1]``,
whose term then followed the OR gate and drove the port buffer 69 µm away.
Moving the wait to ``status_fresh`` beside the head decision, with two
gates, the buffers, and the read term ahead of the OR gate gave the slacks
above, with no cell moved.

4. Against release 3.0
======================

The figures of release 3.1 against those of release 3.0 are given in the
following table. Pairs are the 800 MHz and the 1.0 GHz grade, from the
``make signoff`` runs of each release.

====================================  ========================  ========================
Figure                                Release 3.0               Release 3.1
====================================  ========================  ========================
CONTROL bit 1                         reads 0                   ``serial_build``, RW
Cells placed, moved, resized          78,960                    78,960, none, none
Cells added, removed (frozen)         --                        1, 1: the renamed spare
Spare cells used, left                none, 740                 11, 729
Nets routed again (frozen)            --                        32
Masks changed                         --                        M2 to M7, V1 to V6
Wire length, vias                     814,278 µm, 914,174       814,627 µm, 914,345
Setup slack, SS                       +148.6, +59.0 ps          +148.6, +57.8 ps
Worst output, SS                      +206.1, +92.1 ps          +188.1, +74.1 ps
                                      (``ahb_hrdata[3]``)       (``ahb_hrdata[1]``)
Hold slack, FF                        +3.0 ps                   +3.1 ps
Power, workload at SS                 62.51, 70.21 mW           62.51, 70.21 mW
Static drop, VDD and VSS              1.92/2.14, 2.12/2.36%     1.92/2.14, 2.12/2.36%
clk_fab insertion, SS, TT, FF         413.3, 320.7, 274.0 ps    413.4, 320.7, 274.0 ps
clk_fab spread, SS, TT, FF            26.1, 18.9, 17.4 ps       26.2, 18.9, 17.4 ps
Clock pin slew, TT                    40.6 ps                   40.6 ps
Launch interval, 64-cycle trip        3.428, 3.449 cycles       3.428, 3.449 cycles
Launch interval, 80-cycle trip        3.691, 3.688 cycles       3.691, 3.688 cycles
Flagged interval, bit at 0            4.574, 4.566 cycles       4.574, 4.566 cycles
Flagged interval, bit at 1            --                        5.958, 5.961 cycles
Unflagged interval, bit at 1          --                        4.581, 4.547 cycles
Coverage, lines and branches          99.0%, 98.7%              99.0%, 98.7%
Mutants caught, all and control       28 of 30, 20 of 20        28 of 30, 20 of 20
Scan flip-flops, chain 4              20,854, 1,438             20,855, 1,439
Landing checks                        1,056 s (5 of 5)          1,318 s (6 of 6), 22 min
====================================  ========================  ========================

The ECO leaves power, drop and the trees where they were: the eleven cells
were in the layout already, and the register's clock pin joins an existing
leaf. The read path lost 18.0 ps at its worst port in both grades. The
landing checks now run the function checks of the patched copy beside
those of release 3.0, and took 21 minutes 59 seconds on a clean clone of
commit ``5188616``, 6 of 6 passed, while the 800 MHz sign-off run of
section 1 shared the machine, over the 20-minute aim.

5. Masks
========

``make eco-masks`` flattens both GDS files layer by layer and compares
them by XOR. M2 to M7 and V1 to V6 differ, twelve masks in all. M1, V0 and
every base layer are equal, and the check fails when any layer outside M1
to M7 and V1 to V6 differs (``make eco-masks-selftest`` adds a square on
Active and sees it fail). The table of layers is in the Integration Notes,
section 16. The ECO routes its nets on any of M2 to M7, so a later change
that must keep masks few would bound the router's layers for its nets.

6. Function
===========

With the bit at 0 the patched RTL is release 3.0 cycle for cycle: ``make
serial-zero-proof`` proved the patched RTL, with both readers of the bit
held at 0, equal to the 3.0 RTL on all 386 outputs in every cycle from
reset (EQUIVALENT, exit 0, in 7 s), and ``make serial-zero-proof-fail``, with
both readers at 1, ended NOT-EQUIVALENT at ``ahb_hrdata[1]`` in 26 s. That
the register stays at 0 from a fabric reset until a write of 1 rests on
reading the patch. The proof was run on the final patch of commit
``c0736c2``.

The bench of release 3.1 adds the steps ``serial`` and ``serial_toggle`` to
runs 4 and 6 (testbench README, section 10). Each new check was seen to
fail on a faulty copy of the RTL (eight cases, ``make eco-bench-faults``).
Those runs were made on the first form of the RTL patch and with the first
band of the flagged interval, and were not repeated on the final form.

The function checks of both ECO configurations (``make eco-function`` and
``make eco-function-1ghz``, on the patch of commit ``c0736c2``) and both
sign-off runs of section 1 passed the bench, 16 of 16 items, with 99.0% of
lines and 98.7% of branches, as in release 3.0. The mutants check drew the
same 30 mutants as for release 3.0, none of them in the added lines, and
caught 28 and 20 of 20 control mutants. Mutant 26, the tracker's mutant 25
of release 2.1, is proved (``make mutant-proof``). Mutant 20, bit 1 of the
materializer's slot flag set held at 0, survives the bench of release 3.1
as it survived that of 3.0, and its proof was tried once more with the
mutant lowered without ``opt_clean`` (tools README, section 5): eqcheck again
gave no answer (exit 2 after 1,276 s). It stays a survivor.

The launch figures of the bench on the 3.1 RTL are given in the following
table, from run 1 and run 4 of each ECO design file at seed 1. With the bit
at 0 they equal those of release 3.0.

==================================  ===================  ===================
Figure                              800 MHz              1.0 GHz
==================================  ===================  ===================
Launch interval, 64-cycle trip      3.428 cycles         3.449 cycles
Launch interval, 80-cycle trip      3.691 cycles         3.688 cycles
Unflagged interval, bit at 1        4.581 cycles         4.547 cycles
Flagged interval, bit at 1          5.958 cycles         5.961 cycles
Flagged interval, bit at 0          4.574 cycles         4.566 cycles
==================================  ===================  ===================

7. Hand-off
===========

``make handoff`` wrote the views of release 3.1 on the build of section 1,
with the checkout at the release commit ``0c5416d``, and ``make handoff
HANDOFF_RELEASE=3.0`` those of release 3.0 from the same build, beside the
1.0 GHz release run. The read-backs passed:

.. code-block:: text

   check handoff: pass
   compare-models: 0 of 9 runs failed
   check_stack: pass, the derived stack equals build/stack
   compare abstracts: 1305 abstract pins, 1305 layout pins, 0 differences

``compare-abstracts`` compares the 3.1 abstract with the 3.0 views of the
same build. ``compare-models`` used the bounds of release 2.1, +2 ps
optimistic at a budget port and none at a reset row. The largest optimism
is 0.75 ps at ``disp_data[149]`` (func and shift at SS, 0.74 ps in release
3.0), and no reset row is optimistic. The table per mode and corner is in
the Integration Notes, section 6.

8. Open items
=============

The following items stay open. None fails a check.

* The 800 MHz sign-off of ``make signoff`` was lost to the out-of-memory
  killer and run again alone on the same build. ``make signoff`` with the
  sequential runs of commit ``5188616`` was not repeated.
* The ECO changes twelve masks. It routes its 32 nets on any of M2 to M7,
  and bounding the router's layers for them was not tried.
* The proof of the bit at 0 holds the bit's readers at 0. That the register
  itself stays 0 from a fabric reset until a write of 1 rests on reading
  the patch.
* The eight faulty copies of ``make eco-bench-faults`` ran on the first
  form of the RTL patch, whose wait gated the head's ready bit, and with the
  first band of the flagged interval. They were not run on the final form.
* The serial flagged interval of 6 cycles rests on the traced share of
  builds that meet the R path's writes, not on the stage counts alone.
* The project's floorplan check cannot trace the chains of a routed DEF, so
  the chains of the 3.1 layout are judged by the scan shift check and the
  ECO stage's balance check alone.
* Mutant 20 survives, and mutants 15 and 18 rest on reading, as in release
  3.0. The mutant draw has none in the added lines.
* ``make signoff-3-0``, the sign-off of release 3.0 from this tree, was not
  run in this release. Its base database was rebuilt and its DEF found equal
  to release 3.0's.
* The items of release 3.0 stand: hold at +3.1 ps at FF, spare filtering by
  name, unmirrored copies, the reset pins' maximum delay outside the
  models, H5, the bench's pin phases and child levels, and estimates on the
  SRAMs' typical-only views.
