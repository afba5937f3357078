dcmp integration notes
======================

dcmp is the lossless tensor decompressor that sits in the read path of
each DMA engine, sixteen instances to a chip. It is a hardened ASAP7 block
closed at 800 MHz at the slow corner, with twenty SRAM macros inside. Its
outline is an L: a square of side 191.16 um with the north-east quarter
(95.58 um square) removed, where the DMA descriptor queue's SRAM cluster
is placed. This note is what the chip team needs to place, power, clock
and time the block. What the block does at its ports is specified in the
*dcmp interface specification*.

Figures marked *sign-off* come from the base revision's sign-off run in
``make signoff`` in a clean clone of commit 63b36be, recorded in
``runs/release_1_6.rst`` (report read from that run's ``report.json``).
Figures marked *hand-off* come from ``make handoff`` on the layouts of
that run, in the same clone. Release 1.6 mends three faults of the RTL
that every level shares, and every level was laid out again for it, with
the same pins, outline and slot. A 900 MHz speed grade of the ECO revision
fits the same slot, and its differences are under Speed grade.

Outline and pins
----------------

The block origin is the south-west corner of the L. The pins sit on three
edges, on the layers below, and ``doc/pin_order.csv`` gives every signal
port's edge, layer and centre, in order along each edge. It is generated
from the layout by ``flow/pin_table.py``, and CI checks that the placed
layout still gives the same file.

============ ======================= =============== ======== ===========================================
edge         extent                  layers          pins     ports, in order
============ ======================= =============== ======== ===========================================
west         x = 0, y 0 to 191.16    M6              261      ``s_axis_tdata[127:0]`` (y 2.38 to 93.46),
                                                              ``s_axis_tvalid``, ``s_axis_tready``,
                                                              ``clk``, ``rst_n``, ``s_axis_tlast``,
                                                              ``s_axis_tdata[255:128]`` (y 97.74 to 188.82)
east         x = 191.16, y 0 to      M4, M6          259      ``m_axis_tdata[127:0]``, ``m_axis_tvalid``,
             95.58                                            ``m_axis_tready``, ``m_axis_tlast``,
                                                              ``m_axis_tdata[255:128]`` (y 2.17 to 93.42)
north        y = 191.16, x 0 to      M5, M7          118      ``scan_in``, ``scan_out``, ``test_mode``,
             95.58                                            ``scan_en``, ``apb_pclk``, ``apb_presetn``,
                                                              APB, ``irq`` (x 2.41 to 93.20)
south        y = 0                                   0
notch edges  x = 95.58 above y =                     0
             95.58, y = 95.58 east
             of x = 95.58
============ ======================= =============== ======== ===========================================

Layers alternate within the east and north edges (M4 and M6, M5 and M7),
so neighbouring bits lie on different layers. The ingress pins face the
DMA read engine, which abuts the west edge. The egress pins face the
buffer network to the east.

Clocks
------

The block has two clocks, with no relation between them. Each enters at
one pin and drives its own tree inside the block.

========= ====================== ======== ================= ====================== =========
clock     entry pin              period   latency SS/TT/FF  skew at SS             domain
========= ====================== ======== ================= ====================== =========
clk       west, y = 95.57, M6    1.25 ns  256 / 186 / 148   31.1 ps                core
apb_pclk  north, x = 28.76, M5   10 ns    119 / 85 / 66     5.2 ps (own checks)    APB slave
========= ====================== ======== ================= ====================== =========

The latency is the mean arrival of the clock at the block's registers,
from the pin, in ps (*sign-off*, ``clock_arrival_*`` figures). When the
chip balances its own registers that talk to dcmp against the block, it
should take the register latency above, because the port budgets below
count from that mean arrival. The registers on port paths lie within
10.1 ps of the mean at every corner (*sign-off*, ``port_skew``), so the
mean stands for all of them. The timing views carry the same tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables on the clock
pins (for ``clk`` at the slow corner, 213 to 244 ps early and 264 to
295 ps late over the input slew range, rising, *hand-off*). The clock-pin
slew inside the block is 24.0 ps (*sign-off*, ``clock_slew``).

In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Both
are active low, asserted asynchronously and released synchronously inside
the block after two edges of their own clock, so the chip needs no
synchronizer in front of them. Each must be held low for at least 8 cycles
of ``clk`` and 8 cycles of ``apb_pclk`` (80 ns at the nominal clocks),
with both clocks running. The resets can be applied alone or together in
any order.

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low,
and a tensor leaving on the egress is cut off without ``tlast``. The DMA
read engine and the buffer network must therefore be reset together with
the core of dcmp. The wire from each reset pin is bounded to one core
period inside the block and has no hold check.

Port budgets
------------

Every budget is the delay allowed outside the block, counted from the mean
clock arrival at the block's registers (the latency above). An input
budget of 500 ps means the data must reach the pin 500 ps after the clock
edge reaches the registers of dcmp. The block was closed with every input
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF.

================================ ======== ====== ============== ===========================
ports                            clock    mode   budget         neighbour
================================ ======== ====== ============== ===========================
``s_axis_*``                     clk      func   500 ps in/out  DMA read engine, abutting
``m_axis_*``                     clk      func   625 ps in/out  buffer network
``apb_*``, ``irq``               apb_pclk func   4.5 ns in/out  APB interconnect
``scan_*``, ``test_mode``,       clk      func   625 ps         test controller
``scan_en``
every port                       both     shift  4.5 ns         test controller
================================ ======== ====== ============== ===========================

``scan_in[15]`` and ``scan_out[15]`` count from ``apb_pclk``, the other
scan ports from ``clk``. The minimum delay outside is taken as 0 for every
port, so hold at the pins is met inside the block. ``m_axis_tready`` drives
load enables inside the block in its own cycle, which is the reason the
egress budget leaves the block only about 540 ps at SS.

The timing views are written without the input driver, because the model
would otherwise count the clock pin's driver into every arc. They keep the
block's 5% OCV derates (10% on the SRAMs), so the chip should not derate
the block's arcs again. Clock to output of ``m_axis_tvalid``, at the
least input slew and load of its table, is 617.4 ps at slow, 441.9 ps at
typical and 342.2 ps at fast, rising (*hand-off*).

Power
-----

The block's supply pins are its own M8 and M9 mesh. No supply pin lies on
an edge, and the straps end 1.35 um inside the outline.

===== ===== ========= ================ ======== ========================================
layer net   direction width, pitch     straps   centres from the block origin
===== ===== ========= ================ ======== ========================================
M9    VDD   north     1.6 um, 10.8 um  17       x = 7.55 + 10.8 k
M9    VSS   north     1.6 um, 10.8 um  18       x = 4.35 + 10.8 k
M8    VDD   east      0.576, 10.8 um   18       y = 5.502 + 10.8 k
M8    VSS   east      0.576, 10.8 um   18       y = 4.35 + 10.8 k
===== ===== ========= ================ ======== ========================================

The chip's mesh joins the block by continuing on exactly these tracks. Its
M9 and M8 straps are drawn across the instance on the block's strap
centres, with the same width and net, so that they overlap the block's
straps (a mirrored instance mirrors the offsets). The abstract leaves only
those tracks open on M8 and M9 and blocks the rest of the L on both
layers. The block carries no signal on M8 or M9.

The static drop limit of the specification is 3% of the supply per rail
at the typical corner (21 mV at 0.7 V), shared between the block and the
chip grid because their drops add. The block measures 1.26% (8.8 mV) on
VDD and 0.67% (4.7 mV) on VSS with every M9 strap held ideal and each SRAM
counted at 1.8 mW (*sign-off*). We propose a split of 1.5% (10.5 mV) to
the block and 1.5% to the chip, measured from the bumps to the block's M9
straps. The block draws about 102 mW (102.2) at TT in the workload run
(*sign-off*), about 146 mA, of which 90 mW is the SRAMs' estimate.

The notch
---------

Nothing of dcmp lies in the notch on any layer: no cell, pin, wire, via,
strap or obstruction, and the two notch edges carry no pin. The chip can
place the descriptor queue's SRAM cluster there and route over it on any
layer. In the base, ECO and metal revisions the block's own shapes come
as close as 0.073 um to the notch (M4 and M6 wires; M5 0.084 um, M3
0.090 um, M7 0.124 um, M2 0.720 um, the M8 and M9 straps 0.5 and 1.0 um,
*hand-off*). In the speed grade they come as close as 0.031 um (M3 wires,
M2 0.036 um, *hand-off*). The cluster must therefore keep at least the
spacing rule of each layer from the notch edge, and its halo should allow
for that.

The abstract (``dcmp.lef``) shows the L in two ways. Every layer that the
block uses is blocked over the L alone, as a polygon, and the L is given
again as an ``OVERLAP`` polygon, the last entry of its obstructions. The
kit's technology LEF has its OVERLAP layer commented out. A tool that
reads the stock file drops the outline with a warning and keeps every
obstruction, so the notch still shows free. A chip flow that wants the
outline itself enables that layer in its run-time copy of the technology
LEF.

``make handoff`` checked this for every level in three ways (figures of
the base; the other levels' are the same but for the DEF's instance count):

* ``scripts/check_views.py`` read the abstract and found its size,
  outline and all 640 pins equal to the final DEF, M1 to M7 blocked over
  exactly the L, and no pin or obstruction with area in the notch.
* ``scripts/check_notch.py`` read the final GDS (49 layers) and found no
  shape on any layer, and no cell instance, with area inside the notch.
* The same script read the final DEF with the cells' LEF views (31 layers,
  wires, vias, pins, supply straps and cells) and found nothing there.

``make handoff-bad`` shows each of these refuse a bad copy: the abstract
with ``m_axis_tvalid`` moved 1 um, the GDS with one M5 wire across the
notch edge, and the DEF with ``irq`` moved into the notch.

Scan and test
-------------

The block has full scan with 16 chains. Chains 0 to 14 shift on ``clk``
and hold 731 or 732 flops each in the base revision and 729 to 732 in the
other four-lane levels. Chain 15 shifts on ``apb_pclk`` and holds 140.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops
have only an inverted output, so a chain can invert its data, and the
test program must take each chain's inversion from the netlist.

============== ======================================================
port           use
============== ======================================================
``test_mode``  1 in test, bypasses the reset synchronizers; 0 in
               functional mode
``scan_en``    1 in shift, selects the scan inputs and enables every
               clock gate; 0 in functional mode
``scan_in``    16 chain inputs
``scan_out``   16 chain outputs
============== ======================================================

In functional mode the chip holds ``test_mode`` and ``scan_en`` at 0.
Shift runs with both at 1 and both clocks at 100 MHz.

Revisions
---------

Two revisions are delivered, with the same outline, pins, clock tree and
macro placement, and the same function at the ports. In the base revision
(``dcmp``) the table loader writes a lane's idle table half only while the
lane is idle, so a tensor's tables load after the previous tensor has left
the lane. The ECO revision (``dcmp_eco``) lets the loader fill the idle
half while the lane decodes, stalling the lane on each write cycle, so the
next tensor's tables load during decode and tensors follow each other with
a shorter gap. The ECO's patch has 83 points and 248 new cells, four of
them flops, beside the symbol tables. The layout step added 261 cells, 13
of them in its timing repair, moved 6 and removed 195, so 267 cells were
added or moved, within the limit of 400.

The figures below come from the sign-off runs of one ``make signoff`` in
a clean clone of commit 63b36be (release 1.6). Both passed.

==================================== ======================= ==========================
figure                               base, sign-off          ECO, sign-off
==================================== ======================= ==========================
setup slack, func, SS                +35.9 ps                +34.8 ps
hold slack, FF                       +4.4 ps (from a port)   +5.1 ps (from a port)
clock latency clk, SS                256 ps                  256 ps
port registers from the mean         10.1 ps                 10.1 ps
static IR drop, VDD                  1.26%                   1.26%
power at TT, workload                102.2 mW                102.2 mW
cells placed                         58,433                  58,499
spare cells                          779 (74.1 um2)          779, from the base
cycles between tensors, 320 symbols  347 (bench)             6 (bench, on the RTL)
==================================== ======================= ==========================

The worst hold path of both runs from the input ``s_axis_tdata[254]`` into
a register of the ingress skid buffer, so it rests on no SRAM view. The
ECO revision keeps the base's clock tree, which sign-off's frozen check
confirms, so the port budgets count from the same mean arrival on either.

Speed grade
-----------

``dcmp_900`` is the ECO revision built again for a core clock of 900 MHz.
It fits the same slot: its outline, pins and pin order, macro places,
power grid and scan chains are those of the 800 MHz revisions, so the
pin table, the notch, the supply straps and the scan hook-up above hold
for it unchanged. The chip must clock it at 1.111 ns or slower. What
differs is below, from the sign-off runs of both levels in the release
1.6 ``make signoff`` and from their hand-off views
(``runs/release_1_6.rst``).

========================================= ======================= =======================
figure                                    ``dcmp_eco``            ``dcmp_900``
========================================= ======================= =======================
``clk`` period, SS                        1.25 ns                 1.111 ns
test ports in ``func``, budget            625 ps                  555 ps
setup slack, func, SS                     +34.8 ps                +29.1 ps
hold slack, FF                            +5.1 ps                 +7.6 ps
clock latency ``clk``, SS / TT / FF       256 / 186 / 148 ps      278 / 203 / 162 ps
port registers from the mean              10.1 ps                 10.7 ps
``clk`` to ``m_axis_tvalid``, late,       609.9 / 440.4 /         562.8 / 409.0 /
slow / typical / fast                     344.0 ps                323.0 ps
same, early                               455.3 / 322.8 /         409.1 / 296.5 /
                                          248.2 ps                232.8 ps
power at TT, workload                     102.2 mW at 800 MHz     114.5 mW at 900 MHz
static IR drop, VDD                       1.26% (SRAMs 1.8 mW)    1.41% (SRAMs 2.03 mW)
========================================= ======================= =======================

The clock-to-output figures are the hand-off check's (``make handoff``):
the longest late arc and the shortest early arc of the timing view at its
least input slew and load. The speed grade's late arc is shorter because
its output path was built for the shorter cycle, so the chip's buffer
network sees ``m_axis_*`` earlier after each edge. The port budgets are
those of the 800 MHz revisions, so the neighbours' delays stay as they
are. The power rises with the clock, and the static drop with it, from
8.8 to 9.9 mV, which keeps within the block's proposed 1.5% share.

Base layers and the metal revision
----------------------------------

The base layers of ``dcmp`` and ``dcmp_eco`` carry a pool of spare
cells, so that a later change can be made in metal and vias alone. The
pool changes neither the ports, the pins nor the slot, and the function
of both revisions is unchanged. The speed grade has no pool.

The metal revision ``dcmp_m1`` is such a change of the ECO revision. It
adds CONTROL at 0x034, whose SERIAL_LOAD bit brings back the base
revision's table load between tensors, and its ID reads ``0xDC0D02`` in
bits 31:8, so that software can tell it apart. With SERIAL_LOAD clear it
behaves as the ECO revision in every cycle. After a core reset, software
writes CONTROL again, and waits for the write to complete, before it
starts the DMA read engine (*dcmp interface specification*, Metal revision).

A metal change fits only wafers of the base layers that it was made on.
``dcmp_m1`` applies to wafers of the release 1.6 base layers, whose final
DEF, netlist and GDS checksums stand in ``runs/release_1_6_checksums.txt``,
and not to wafers of earlier releases, whose RTL lacks the repairs of
release 1.6.

Its layout changes metal and vias only. Every cell, place and fill cell,
the clock tree, the pins, the outline and the M8 and M9 supply wiring are
those of the release 1.6 ECO layout, and every net outside the change's
185 nets keeps its wiring. It uses 80 of the pool's spares, 9 of them
buffers on long nets (``runs/release_1_6.rst``). Its hand-off files take
the same form as the other levels', under ``build/dcmp_m1/handoff``, with
the same pin order and slot.

Three-lane derivative
---------------------

``dcmp_l3`` is the metal revision's function with three decode lanes and
15 SRAM macros, for DMA engines that need six symbols a cycle. It has the
same ports, port order, edges and pin layers, the same clocks, resets,
modes, budgets and scan ports, and the same register map, with ID
``0xDC0D0203``. It does not fit the four-lane slot: its outline is the
same L at a smaller side.

========================== ======================================================
item                       ``dcmp_l3``
========================== ======================================================
side ``S``                 169.02 um, notch from (84.51, 84.51) to (169.02, 169.02)
bounding box               28,567.8 um2 (the L 21,425.8 um2)
west edge                  261 pins on M6, 0.632 um apart on average (0.576 least)
east edge                  259 pins on M4 and M6 in turn, 0.311 um apart on
                           average (0.260 least, 0.576 on one layer)
north edge                 118 pins on M5 and M7 in turn, 0.682 um apart on
                           average (0.628 least)
pin table                  ``doc/pin_order_l3.csv``, in the order of ``doc/pin_order.csv``
========================== ======================================================

The supply straps keep their layers, widths and pitch from the block
origin, cut at the smaller outline, so the chip's grid meets them as for
the other levels. What differs at three lanes in operation is in the
specification's three-lane section: tensor sizes are multiples of 12, 48
and 24 granules for INT8, BF16 and FP8, ``s_axis_tready`` falls for 26
cycles behind each tensor header while the header's length is divided by
three, and within a tensor the block takes six symbols and gives up to
24 bytes a cycle. Over a stream of tensors whose tables load in the
overlapped mode, each load of 320-symbol tables stalls a lane about 86
cycles, so a stream of short tensors runs below that rate.

The figures below come from the sign-off runs of both levels in the
release 1.6 ``make signoff`` and from ``make handoff`` in the same clone
(``runs/release_1_6.rst``).

========================================= ======================= =======================
figure                                    ``dcmp_eco``            ``dcmp_l3``
========================================= ======================= =======================
SRAM macros                               20                      15
setup slack, func, SS                     +34.8 ps                +61.1 ps
hold slack, FF                            +5.1 ps                 +9.8 ps
clock latency ``clk``, SS / TT / FF       256 / 186 / 148 ps      265 / 193 / 153 ps
port registers from the mean              10.1 ps                 17.2 ps
``clk`` to ``m_axis_tvalid``, late,       609.9 / 440.4 /         628.5 / 447.3 /
slow / typical / fast                     344.0 ps                345.1 ps
same, early                               455.3 / 322.8 /         451.6 / 318.7 /
                                          248.2 ps                244.6 ps
power at TT, workload                     102.2 mW                77.3 mW
static IR drop, VDD                       1.26% (SRAMs 1.8 mW)    1.24% (SRAMs 1.8 mW)
========================================= ======================= =======================

The power is 75.6% of the four-lane levels', of which 67.8 mW is the 15
SRAMs' share (an estimate, from their typical-only views), and the static
drop is 8.6 mV. At slow, the derivative's late ``clk`` to
``m_axis_tvalid`` arc is 18.6 ps longer than the ECO revision's and
11.9 ps shorter than the metal revision's (640.4 ps, *hand-off*), so its
buffer network sees ``m_axis_*`` at about the same time after each edge
as at four lanes, within the 625 ps budget. Its hand-off files are under
``build/dcmp_l3/handoff``. The base layers carry the uniform part of the
spare pool (19 clusters, no dense groups), and the pin-access trial on
this layout reached the pins of all 209 spare gates.

Hand-off files
--------------

``make handoff`` builds the files of every level whose final layout
exists (``LEVEL=dcmp``, ``LEVEL=dcmp_eco``, ``LEVEL=dcmp_900``,
``LEVEL=dcmp_m1`` or ``LEVEL=dcmp_l3`` asks for one, and fails if its layout is missing). They go to
``build/LEVEL/handoff/``, with a ``MANIFEST.sha256``. The cell is named
``dcmp`` at every level, so a chip takes one of them at a time.

====================== ==========================================================
file                   contents
====================== ==========================================================
``dcmp.gds``           the final layout, SRAM macros as empty cells
``dcmp.v``             flat gate netlist, without fill and tap cells
``dcmp.lef``           abstract with the L outline (see The notch)
``dcmp_slow.lib``      timing view at SS, 0.63 V, 100 C
``dcmp_typical.lib``   timing view at TT
``dcmp_fast.lib``      timing view at FF
``dcmp_CORNER.spef``   parasitics, one file a corner, extracted with the kit's one
                       set of rules, so they differ only in the last digits of
                       some coupling values
``dcmp_func.sdc``      functional constraints, as signed off
``dcmp_shift.sdc``     scan shift constraints, as signed off
``doc/pin_order.csv``  pin order, kept in the repository
====================== ==========================================================

Each timing view is written in a session with only its corner loaded. The
views hold the functional mode. Scan shift at 100 MHz is covered by the
block's own sign-off (+4.82 ns setup at SS) and has no view. The SDC files
name, as the reference of the port budgets, the clock pin of the register
nearest the mean arrival, so they hold only for this layout.

The view sessions time the ports without their driving cell. In the
speed grade's sessions the path from ``scan_in[12]`` to the SI pin of
``g_lane[3].u_expander.entry[1][16]`` then shows -0.7 ps of hold at slow,
-0.8 ps at typical and -2.1 ps at fast, where sign-off, with the driving
cell of the constraints, gives it +28.4 ps at SS. A chip that drives
``scan_in`` with a faster edge than a BUFx4 should time that port's hold
at its own level.

Estimates
---------

The kit ships only typical Liberty views of the SRAMs, so every corner
reads them with a 10% derate. The layout stages close those paths with a
larger margin, the spread of the kit's own flops from typical to the
corners (the SRAMs' late delays and setup checks times 1.47, early delays
times 0.72; ``runs/macro_derate.rst``), while sign-off and the views here
keep the 10%. Every figure that rests on a path into or out of a macro is
still an estimate. This covers the block's internal
slack on those paths, the SRAMs' 90 mW of the power, and the IR drop,
which counts each SRAM at the specification's 1.8 mW. The timing views'
port arcs start and end at registers and the clock tree, not at a macro,
so they rest on the standard cells' views, but the SRAM clock pins load
the tree that the views carry. The kit has no layout for the SRAMs, so
``dcmp.gds`` holds them as empty cells, which the chip's DRC and LVS must
treat as black boxes.
