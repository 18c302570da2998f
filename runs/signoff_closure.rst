..
   ---------------------------------------------------------------------------
   signoff_closure.rst -- full sign-off runs of the closed layout
   ---------------------------------------------------------------------------

==================================
Closure sign-off runs
==================================

1. Run 3, commit b4b2132
========================

``make signoff`` ran from a clean clone of commit ``b4b2132``, the first
commit with held slots, the new outline, the leaf-ordered chains, the early
macro clocks and the grid of ``closure_hold_ir.rst``. It took 51.7 minutes on
8 threads. Every step ran, and four of five passed: the layout checks, the
scan shift check and the four-state check passed, and the sign-off run ended::

   SIGNOFF FAIL skipjack_kle (not signed off): 25 passed; failed: structure,
   electrical, record

Three checks failed, each for a cause of its own.

* ``structure``: ``fail listed: 3 [[allow]] names that match no finding:
  unread_input ahb_hwdata[1], ahb_hwdata[2], ahb_hwdata[3]``. The RELEASE
  write reads bits 7 to 0 of the write data, and the allowance still listed
  those bits as unread. They were taken out (commit ``9b13837``).
* ``electrical``: ``fail slew/func/SS: 1 pins over; worst port_buffer8482/A
  0.3349 ns (at most 0.32)``, the same in shift. The gate of scan output 2
  stood at the end of its chain, at (49.7, 147.6) um, and drove the 330 um
  to the buffer at its pin. In functional mode ``scan_en`` holds that net
  constant, and repair leaves such nets alone. The gates now stand at their
  pins, so the long wire starts at a flip-flop output, which repair buffers
  (commit ``9662b32``). The flow's own timing of the new layout found no slew
  over its limit.
* ``record``: cell area, wire length, synthesized cells and excepted
  endpoints moved from the figures recorded at the first full run, as the
  held slots and the new layout make them. The next run records them again.

Its other figures are given in the following table.

================================  ==========================================
Figure                            Run 3
================================  ==========================================
Setup slack, SS                   +140.6 ps
Hold slack, FF                    +5.1 ps
Static drop, SS                   VDD passes, VSS 2.13% (13.4 mV)
Placed cells, cell area           73,349, 12,675 µm²
DRC, LVS, routing, gate sim       pass
Bench, coverage, mutants          pass
================================  ==========================================

The clock report of this run passed, but the tracker macro's clock pin had
58.5 ps of slew at TT against 60 ps, and 65.4 ps at SS. The macro clock
buffer stood a quarter of the way from the tree net to the pin and drove the
rest of a long wire. It now stands halfway, as a BUFx12f, and the flow's
extraction gave 46.5 ps at TT for the worst clock pin (commit ``e3458fb``).
The same report also counted the macros' intentional lead as register skew
(120.6 ps at SS), and it now reports macros apart.

2. Run 4, commit e2a13cf
========================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit
``e2a13cf``, with the fixes of run 3 and the halfway macro clock buffers. It
took 49.0 minutes on 8 threads, and every step passed::

   SIGNOFF PASS skipjack_kle: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record
   SCAN PASS
   four-state-check: pass in 2.2 s
   5 passed, 0 failed

The record check wrote its 18 figures to ``runs/signoff.csv`` and compared
none. The lock check found no locked limits beside the clone, which is the
case for every clean checkout, and the limits in ``signoff/`` were the copy
of the locked ones. Its figures are given in the following table.

================================  ==========================================
Figure                            Run 4
================================  ==========================================
Setup slack, SS                   +141.0 ps
Hold slack, FF                    +5.2 ps
Static drop, SS                   VDD 1.92% (12.1 mV), VSS 2.13% (13.4 mV)
Placed cells, cell area           73,448, 12,671 µm²
Utilization, final                57.6%
Power, workload at SS             60.6 mW, 48.6 mW of it in the macros
Mutants caught                    29 of 30, 19 of 20 in control logic
================================  ==========================================

Two mutants survived. Mutant 92 stops slot 193 from being held over a
fabric reset, and the bench then gained a step that holds all 256 slots
(commit ``12f5830``), on which it fails. Mutant 25 runs the clock of one
slot group in more cycles and is equivalent to the RTL (testbench README,
section 7).

The clock report passed at every corner and mode. Its worst tree pin at SS
was the input of the buffer that drives the clock pin of the slot store's
fourth macro, at 65.1 ps. That buffer had been hung on a BUFx4 tree buffer
that already drove four others over 57 µm. The tree buffer of each macro
tap is now sized to BUFx12f (commit ``f1afcf3``), and that net read 51 ps
in the flow's extraction. The next worst pin, 61.5 to 66.7 ps, is the input
of a leaf buffer in the tree of the dispatch FIFO's first entry gate. The
tree builder drove two leaf buffers east of the slot store's fourth macro
from a branch buffer west of it, and the router took that net round the
macro, about 85 µm for 21 µm. The clock pins themselves read at most
46.7 ps at TT against 60 ps.
