..
   ---------------------------------------------------------------------------
   closure_hold_ir.rst -- hold cells, clock tree and static drop
   ---------------------------------------------------------------------------

======================================================
Closure runs: outline, hold cells and static drop
======================================================

1. Starting point
=================

The first full sign-off (``signoff_first_full.rst``, layout of commit
``23688ba``) passed timing with 16,749 hold cells and a hold margin cut to
3 ps, because hold repair after the clock tree stopped at its buffer cap. Its
static drop on VSS was 4.38% at the tracker macro, against 3%. The runs below
are flow runs from synthesis to GDS of the RTL with held slots (commit
``cdfa444`` and later), each about 2.5 minutes on 8 threads. Each was judged
by the hold classes of ``scripts/hold_classes.tcl`` and by the drop estimate
of ``scripts/ir_estimate.tcl``, and the last one by a sign-off run of the
power and drop checks.

2. Hold cells
=============

``scripts/hold_classes.tcl`` follows each hold cell to the pins it feeds. A
cell counts as a scan link when it feeds an SI pin, as a macro cell when it
feeds a macro pin, as a port cell when its string starts at an input port,
and as register to register otherwise. The first layout gave::

   hold cells in final.odb: 16749
     scan links (SI pins)      11138
     from input ports           1956
     to macro pins              2494
     register to register       1161

Two causes stood out. The chains were stitched from the seed placement, so
after global placement and the tree nearly every link joined two flip-flops
on different leaves, and the leaf skew (48.6 ps at SS) became hold repair on
SI pins. The macro clock pins hung on the register tree behind a buffer of
their own, so the macros were clocked about 20 ps after the registers that
feed them, while their inputs need about 50 ps of hold.

The fixes, in the order of the runs:

* Run a. The chains are ordered again after the tree
  (``flow/scan_order.tcl``): each chain walks the leaves in 20 um columns
  and takes every flip-flop of a leaf in a row, so 1,558 of 19,754 links
  cross leaves. The hold margin is back to 8 ps.
* Run c. The macro clock pins are taken off before the tree and hung on a
  tree net that clocks them 40 ps ahead of the registers around them, chosen
  by timing each candidate with the buffer in place.
* Run d. Hold repair pads only the ends that miss the margin in the tree and
  routing stages too, as it did in the ECO stage, and tree wires are held to
  50 um.
* Run e. The macro target counts gated registers too, and the candidates are
  the tree nets whose arrival leaves room for the buffer, nearest first.

============  ======  ==========  ======  =====  ===========  =========
Run           Scan    Ports       Macro   Logic  Hold cells   Margin
============  ======  ==========  ======  =====  ===========  =========
First layout  11,138  1,956       2,494   1,161  16,749       3 ps
a             1,098   2,950       2,445   1,751  8,244        8 ps
c             1,113   2,560       630     1,818  6,121        8 ps
d             591     2,079       494     667    3,831        8 ps
e             544     1,608       0       557    2,709        8 ps
f             540     1,605       0       565    2,710        8 ps
============  ======  ==========  ======  =====  ===========  =========

No repair reached its cap in runs d to f. The input ports keep the largest
class: their minimum input delay is 0 at the mean clock arrival, so every
input register clocked later than the mean needs that difference and its
hold time in delay cells. The flow's estimate at the end of run f was setup
+123.8 ps at SS and hold +8.1 ps at FF.

The tree of run f has an insertion of 438.7 to 465.5 ps at SS for
``clk_fab``, 95 ps more than the first layout, because of the 50 um limit on
tree wires. The timer puts its registers 87.6 ps apart with derates, and the
clock report of the final sign-off run gives the slew figures.

3. Static drop
==============

The drop estimate uses the instance powers of the first full sign-off run,
the mean cell power for new cells, 3 mW more on every macro as the limits
state, the M7 feed points of the layout and the sheet resistances that the
sign-off drop check printed. On the first layout it read 4.44% on VDD and
6.18% on VSS, where sign-off read 2.07% and 4.38%, so it overstates the drop
and ranks layouts but does not replace sign-off. Every worst point was at the
tracker macro, which draws 5.3 mW through its M4 supply bars.

==========================================  =========  =========
Layout                                      VDD        VSS
==========================================  =========  =========
First layout (tracker flush east)           4.44%      6.18%
Run a, new outline, a = (W mod 30) / 2      4.35%      5.45%
Run c, lines centred, a = (W mod 15) / 2    5.36%      3.48%
Run e, tracker 14 um off the east edge      3.83%      3.64%
Run f, and M5 macro straps at 1.08 um       3.09%      3.07%
==========================================  =========  =========

Centring the lines of both rails put a VSS line over the tracker, but moved
the nearest VDD line 8.5 um off it, so VDD took the drop instead. With the
tracker 14 um from the east edge it lies between the VSS line at
x = 206.64 um and the VDD line at x = 221.64 um, and the offset rule stays
a = (W mod 30) / 2, which keeps VDD on VDD in a mirrored copy. Halving the
pitch of the M5 straps over the macros doubles the vias into their M4 bars.
The M6 and M7 straps take 20.8% and 5.0% of their tracks.

The layout of run f was judged by sign-off's power and drop checks alone
(``signoff run --only power,ir``, 25 minutes)::

   PASS  power        4 of 4 items passed, 553 s
   drop/VDD   pass   1.9152 % (at most 3), 12.1 mV at u_tracker.u_tracker_mem.u_macro (212.94, 171.408)
   drop/VSS   pass   2.1268 % (at most 3), 13.4 mV at u_tracker.u_tracker_mem.u_macro (212.94, 171.024)

The run ended FAIL only on the pending row of the VSS drop, which no longer
had a miss under it, and the row was removed. Total power was 60.5 mW.

==========================  =====================  =====================
Rail, SS                    First layout           Run f
==========================  =====================  =====================
VDD                         2.07% (13.0 mV)        1.92% (12.1 mV)
VSS                         4.38% (27.6 mV)        2.13% (13.4 mV)
Worst instance              tracker macro          tracker macro
==========================  =====================  =====================
