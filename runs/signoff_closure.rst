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
