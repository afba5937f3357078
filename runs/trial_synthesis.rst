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
