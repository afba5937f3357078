First full synthesis and the lane count
=======================================

The whole RTL was synthesized at SS for four and for three lanes with the
committed synthesis script (``make synth``, ``LANES=4`` and ``LANES=3``).

====== ====== ====== =========== ====== ===== =====
LANES  cells  flops  clock gates macros LVT   SLVT
====== ====== ====== =========== ====== ===== =====
4      48,122 11,116 1,128       20     8.0%  5.1%
3      37,899  9,061   919       15     6.4%  4.1%
====== ====== ====== =========== ====== ===== =====

Four lanes come nearest the planned 50,000 cells, so ``LANES`` stays at 4.
The count is above the plan's estimate of 40,000, mostly in the expander
and regrouper (about 3,070 cells a lane against 1,800) and in the inferred
clock gates. Synthesis met 1250 ps by its own estimate with 1 ps to spare.

The standard-cell area is 7,045 um2 by the synthesis report and 7,320 um2 by LEF sizes, which the outline script uses. With the macros' 9,631
um2, 52% of the free area asks for a side of 177.8 um, which the outline
script snaps to 178.2 um so that the notch edges fall on the row and site
grid. The symbol-table column (four macros of 42 um, 168 um) and the two
output-buffer rows fit at that side (review R10). The side is fixed again
at RTL freeze from the routed cell area.

Three-lane derivative
---------------------

The derivative ``dcmp_l3`` is the metal revision's RTL with ``LANES`` = 3
(``make l3-synth``, commit 336c47d, 8 threads, 24 s). The trial above
synthesized the base RTL at three lanes. This one adds the ECO's and the
metal revision's patches, and was synthesized with the released script.
The lane check after synthesis passed (15 macros, RTL default 3).

=========================== ============== =================== =============
figure                      trial, LANES=3 ``dcmp_l3``          ``dcmp`` now
=========================== ============== =================== =============
cells (macros out)          37,899         38,014              48,015
flops                       9,061          9,063               11,116
clock gates                 919            918                 1,127
macros                      15             15                  20
LVT                         6.4%           7.2%                7.3%
RVT                                        89.2%               87.5%
SLVT                        4.1%           3.6%                5.2%
cell area by LEF sizes                     5,808 um2           7,325 um2
=========================== ============== =================== =============

The ``dcmp`` column is the released base's synthesis in the same build
folder. Synthesis reports its slack with ideal clocks and wires estimated by
fan-out before any repair (-934 ps for ``dcmp_l3``, -1,376 ps for ``dcmp``),
so the figure that counts is the placed one: +62.3 ps at SS for ``dcmp_l3``
against +63.4 ps for the base (``runs/three_lane.rst``).
