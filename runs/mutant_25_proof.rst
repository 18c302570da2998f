..
   ---------------------------------------------------------------------------
   mutant_25_proof.rst -- equivalence proof of sign-off mutant 25
   ---------------------------------------------------------------------------

==================
Proof of Mutant 25
==================

1. Mutant
=========

Each slot group of the tracker runs its 16 slots on a gated clock whose
enable, ``group_enable``, is the OR of the clears, the release and one term
for each event that names a slot of the group. Sign-off's mutant 25 holds the
registration term ``reg_valid_q && reg_slot_q[7:4] == group`` at 1 in slot
group 7 (``rtl/skj_tracker.v``, line 158, in the assignment that sign-off
places at line 157), so the clock of group 7 runs in every cycle. The
mutated copy of the RTL is made by ``tests/cases/mutant_25_enable_held.sed``,
which writes ``group == 7 ||`` in front of the term, so that the generate
index limits the change to group 7.

The testbench README (section 7) argues by reading that every extra edge
loads the value that each register of the group already holds. This record
replaces that reading with a proof of the equivalence tool.

2. Proof
========

The mutated tracker was proved equal to the tracker of the RTL by ``make
mutant-proof`` of commit ``3792c8e``, whose RTL is that of release 2.0, on
four threads. Every
output of ``skj_tracker`` and every pin of its parent-link macro agree in
every cycle after the reset, for every sequence of inputs. The proof rests
on the assumptions of the following table.

======================  ======================================================================
Item                    Assumption
======================  ======================================================================
Start state             Registers are paired one to one between the designs and power up
                        alike. The tool's statement allows a pair to power up inverted,
                        and registers outside the pairs may hold anything that never shows.
Reset                   One ``clk_fab`` cycle with ``fab_clear`` at 1, every other input free
                        (``gen_clear`` too), then outputs are compared from the next cycle
Scan                    ``scan_en`` at 0, its functional value, in every cycle
Clock gates             Read as load enables, see below
Parent-link macro       A box, compared at its pins in every cycle
x in the RTL            Free in the RTL, 0 in the mutant (see below)
======================  ======================================================================

The clock gates are read as load enables. Each flip-flop on a gated clock
is taken as a flip-flop on ``clk_fab`` that loads when the gate's enable,
``enable`` OR ``test_enable``, is 1. This reading is an assumption of the
proof. It is sound for ``skj_clock_gate``, whose cell is a latch-based gate
with a test enable. The latch is open while ``clk_fab`` is low and holds
through the high phase, and the gated clock is ``clk_fab`` AND the latch.
The gated clock therefore rises exactly at the ``clk_fab`` edges before
which the enable was 1, and at no other time, as long as the enable meets
the gate's setup and hold checks, which timing sign-off covers. Every term
of ``group_enable`` comes from ``clk_fab`` flip-flops and the tracker's
inputs, and ``test_enable`` is ``scan_en``, held at 0 as sign-off's
inserted-port settings hold it in functional mode. The same proof with the
gate read as its library cell, a latch and an AND gate, also passed (section
3), so the verdict does not rest on the load-enable reading alone.

The tracker was proved alone because the whole block found no answer within
the budget (section 5). The cut is sound for this mutant. The changed line
lies in ``skj_tracker``, which has one instance (``u_tracker``), and the rest
of the block is the same RTL in both designs. The tracker reaches the rest of
the block only through its ports, and its macro lies inside it. If the two
trackers give the same outputs in every cycle for every input sequence, the
rest of the block sees the same tracker outputs in every cycle, sends the
same inputs back, and drives the same block outputs, by induction over the
cycles. Every fabric reset of the block raises ``fab_clear`` for at least one
cycle, so the proof's reset is part of every reset of the block.

The references of both designs keep two x constants, in the default arms of
the selectors of ``write_full`` and ``macro_address``. Such an arm is taken
only when neither selector input is 1, and the register then keeps its value
or is cleared, so no x reaches it. The tool refuses an x in the second
design, so the mutant's are set to 0, and the proof holds for any value of
the RTL's.

3. Results
==========

The runs on the tracker are given in the following table. The first is the
proof. The others change one reading each, as the tools README, section 5,
describes.

=====================================  =========  ================================  =======
Run                                    Term       Verdict                           Time
=====================================  =========  ================================  =======
``make mutant-proof``                  held at 1  equivalent                        32 s
Without paired start states            held at 1  equivalent                        23 s
Gates read as library cells            held at 1  equivalent                        29 s
``make mutant-proof-fail``             held at 0  not equivalent at ``live_slots``  1,239 s
The same, gates read as library cells  held at 0  not equivalent at ``live_slots``  1,230 s
=====================================  =========  ================================  =======

Times are the tool's wall time, with the runs made one at a time and held
to four cores. Preparing the references and the mutated copy adds about
10 s to each run. The proof certificate was accepted by the
tool's own checker. In plain words, the tool reports that no difference was
found and that the designs are equivalent under the stated reset, held
input, clock gate reading and paired start states. The run without paired
start states proves a claim in both directions instead. After the reset
cycle, every power-up of either design is matched in every output by some
power-up of the other.

4. Failing case
===============

``make mutant-proof-fail`` runs the same job on
``tests/cases/mutant_25_enable_dropped.sed``, which holds the same term at 0
in group 7. A registration to a slot of group 7 that meets no other term of
the enable is then lost, so the slot's child count stays short and the slot
retires before its children have completed. The tool reported the designs
not equivalent, with a complete trace of 880 frames that ends in a
difference at ``live_slots[0]``, and it named the enable of the group 7 gate
as the point that differs. The target passes on that verdict alone, so the
job can fail. The search used 1,239 s of the 1,800 s budget, so on a slower
machine it may end without an answer, which fails the target.

5. Whole block
==============

The same proof on the whole block (``skipjack_kle``, both clocks,
``rst_fab_n`` and ``rst_se_n`` low for 8 ``clk_fab`` cycles, ``scan_en`` and
``test_mode`` at 0) gave no answer, and ``make mutant-proof MUTANT_UNIT=top``
failed on it. The search for a relation between the registers used up its
share of the 1,800 s budget at 1,481 s, and the run ended after 1,482 s with
no difference and no relation found. The tool reported 6,926 registers of the
RTL as still unrelated and found no trace that reaches a port. The budget was
not raised past 30 minutes, so the block stays unproved as a whole, and the
tracker proof of section 2 stands in for it.

6. Not checked
==============

The following are not covered by the proof.

* Scan mode. ``scan_en`` was held at 0. With ``scan_en`` at 1 every gate of
  the tracker is open in both designs, but no run showed it.
* The timing of the gate enable. The load-enable reading takes the gate's
  setup and hold checks as met.
* The synthesized netlist. The proof compares RTL with RTL, and the netlist
  of the RTL is proved against the RTL by the equivalence step of the flow.
* The lowering of the mutant to gate cells by Yosys's ``techmap`` is trusted,
  and the failing case shows only that it keeps a real difference.
* The pairing of start states is chosen by the tool, which does not report
  it. The run without paired start states covers any power-up.
