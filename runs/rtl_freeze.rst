RTL freeze and the outline
==========================

The RTL was frozen at commit 35ef76e, after the last changes that runs
called for: the egress ``tlast`` reset (four-state run), the APB transfer
taken on ``psel`` (bench, reset in the first APB cycle) and the reset
bypass built from one AO21 cell (sign-off's crossing check). Coverage at
the freeze is above 90% of lines and branches (sign-off ``coverage``), and
the mutant check catches 27 of 30 and 20 of 20 in control logic.

The side was then fixed from the routed cell area. At S = 178.2 um the
routed standard cells (taps and buffers in, fill out) took 9,234 um2,
65.1% of the free area. For 52% the side is

.. math:: S = \sqrt{\tfrac{4}{3}\,(9234 / 0.52 + 9631)} = 191.1\ \mathrm{um}

which the outline script snaps to 191.16 um, so that the notch edges fall
on the row and site grid. The die's bounding square is 36,542 um2, the L
27,406 um2 and its free area 17,776 um2.

At that side the routed layout (``make gds``, 8 threads) gives:

============================== ============= ============= ==========
figure                         S = 178.2 um  S = 191.16 um target
============================== ============= ============= ==========
routed cell area, um2          9,234         9,185
utilization of the free area   65.1%         51.7%         52%
setup slack at SS, func        +35.3 ps      +49.3 ps      >= 0
hold slack at FF, func         +7.2 ps       +8.5 ps       >= 0
global route overflow, gcells  4             20
router violations              0             0             0
decode channel density, placed 67.3%         55.0%
============================== ============= ============= ==========

The 20 gcells of global-route overflow left no violation after detailed
routing.
