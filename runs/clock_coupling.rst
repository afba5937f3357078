Clock skew of the metal revision
================================

The metal revision ``dcmp_m1`` rewired 130 spare cells on the ECO revision's
final layout and routed the 264 changed nets with every other wire held
(the record Metal stage of dcmp_m1). No clock cell or clock wire moved, yet sign-off's
clock check gave a skew at the registers of 34.0 ps against 29.9 ps on
``dcmp_eco``, and the ``m_axis_tready`` path lost 3.9 ps of setup slack at
SS. This record traces both to coupling between the new wires and held
clock wires. The layouts are those of release 1.4 (``build/dcmp_eco`` and
``build/dcmp_m1``, whose DEFs carry the checksums of
``runs/release_1_4_checksums.txt``).

Method
------

``scripts/clock_arrival.tcl`` times one level at one corner in the layout
tool's timer. It reads the final database and a SPEF, then the ``func``
constraints with the tree built, and writes the early and late arrival of
the rising edge at every pin of the 2,643 clock nets, with the pin's kind
(flop, clock gate, macro, tree buffer, driver), its net and its place.
The arrival of a pin is the mean of early and late, which takes the 5%
derates out. ``scripts/clock_arrival.py`` compares two levels sink by
sink. It also splits each clock net's own change into the delay of its
driver beyond what reaches the driver's input, and the wire delay to each
load. It reads the total and coupling capacitance of the clock nets from
both SPEFs and names the nets on ``metal_changed.txt`` that couple to
them. A clock net counts as beside the changed nets where that coupling is
0.2 fF or more, and as a trunk where it drives only tree buffers and
clock gates. Each sink's change is then split over the stages of its path
into four parts: trunks beside a changed net, leaf nets beside one,
stages behind such a net (whose input slew it changed), and the rest.

Sign-off's ``clock_skew_ns`` is the spread of the flop clock-pin arrivals
of ``clk``, latest less earliest, taken at SS, TT and FF, and the largest
of the three is reported. On both levels the largest is at FF. The
metal revision's sign-off run in ``build/signoff/dcmp_m1``, whose input
DEF has the release checksum, gives 32.67, 33.01 and 34.02 ps for the
recorded 0.034019 ns.
The folder ``build/signoff/dcmp_eco`` holds a run of an older ECO layout
(10,976 ``clk`` sinks), so we ran the clock check on the release layout::

  signoff run signoff/dcmp_eco.toml --only clocks -j 4 --out build/signoff/h3_eco_clocks
  PASS  clocks       16 of 16 items passed, 1490 s

It gives ``clock_skew_ns`` 0.029894, latency 273.5 ps and port-register
skew 17.8 ps, the release figures, with spreads of 29.30, 28.89 and 29.89
ps at SS, TT and FF.

We ran ``make clock-arrival`` twice, once on the flow's SPEFs and once on
sign-off's own extraction of each level (``ARRIVAL_SPEF_dcmp_eco_slow`` and
the three others pointing at ``parasitics/SS.spef`` and ``FF.spef`` of the
two sign-off runs), both with ``ARRIVAL_SIGNOFF`` naming those runs. On
sign-off's extraction our arrivals differ from sign-off's own at all
11,145 register clock pins of each level by -0.21 to +0.11 ps, so the
comparison speaks of the same figure. On the flow's extraction they are
1.9 ps lower on average. Each run took about 35 s with 4 threads.

What changed
------------

Sign-off's figures, and the sink comparison on sign-off's extraction (flow's
extraction in the last column):

=========================================== ====================== ========================== ======================
figure                                      ``dcmp_eco``           ``dcmp_m1``                flow's extraction, ECO
                                                                                              to metal
=========================================== ====================== ========================== ======================
clock skew, ``clk``, FF                     29.89 ps               34.02 ps                   28.42 to 31.53 ps
spread at SS / TT                           29.30 / 28.89 ps       32.67 / 33.01 ps           SS 31.40 to 33.21 ps
earliest register, FF                       ``chunk_bytes[7]`` of  the same, 144.17 ps        the same
                                            lane 0, 144.17 ps
latest register, FF                         ``odd_bf16`` of lane   ``u_apb.perf_symbols[8]``, the same
                                            1's regrouper, 174.06  178.19 ps (173.51 before)
                                            ps
mean arrival ``clk`` / ``apb_pclk``, SS     273.55 / 85.49 ps      274.09 / 88.31 ps          271.61 to 272.13 /
                                                                                              83.75 to 87.27 ps
``clk`` flops later by 0.1 ps or more, SS                          4,106 of 11,003, 2,708 by  4,180, 2,700 by 1 ps
                                                                   1 ps or more
``clk`` flops, mean / worst, SS                                    +0.55 / +6.92 ps           +0.52 / +5.27 ps
``clk`` flops, mean / worst, FF                                    +0.36 / +4.70 ps           +0.34 / +3.35 ps
clock gates / macro pins changed, SS                               386 of 1,127 / 12 of 24    386 / 12
``apb_pclk`` flops, mean / worst, SS                               all 142, +2.82 / +4.13 ps  +3.51 / +4.65 ps
=========================================== ====================== ========================== ======================

The worst sink of ``clk`` is ``u_apb.error_status[7]`` (89.7, 152.1 um),
on the same leaf net as ``u_apb.perf_symbols[8]``. On sign-off's
extraction at SS the later sinks sit in the APB block (289 of its 332
``clk`` flops, 3.3 ps on average), on the tree of lanes 2 and 3 (all 840
flops of lane 2's decode logic, 1.7 ps), at lane 3's symbol tables and
input buffer (4.4 to 4.6 ps), and in the loader and ingress. Lanes 0 and 1
moved by 0.3 ps at most, and the regrouper and egress not at all. No sink
became earlier by more than 0.21 ps.

Cause
-----

27 clock nets couple to changed nets by 0.2 fF or more on the metal
revision. Their capacitance rose by 18.3 fF in all, and their coupling to
changed nets went from 1.9 to 26.6 fF. The other 2,616 clock nets gained
3.7 fF. The largest, on sign-off's extraction:

=========================== ======================== ============== ============ ============= ==========================
net                         role                     total (fF)     to changed   driver / wire changed nets beside it
                                                                    nets (fF)    (ps, SS)      (fF)
=========================== ======================== ============== ============ ============= ==========================
``clknet_6_1__f_clk``       trunk to an APB leaf and 17.90 to 21.04 0.01 to 4.20 +1.07 / +1.82 ``metal_049657`` 4.19
                            lane 3's input buffer
                            and symbol table
``clknet_0_apb_pclk``       root of ``apb_pclk``     7.85 to 10.24  0.47 to 2.57 +1.04 / +0.89 ``net4`` 1.06, ``net5``
                                                                                               0.75 and 6 more
``clknet_leaf_1_clk``       trunk to the clock gates 20.34 to 21.93 0.00 to 2.17 +0.13 / +1.67 ``eco_027761`` 1.88,
                            of lanes 2 and 3                                                   ``eco_016656`` 0.28
``clknet_leaf_0_apb_pclk``  ``apb_pclk`` leaf, 21    7.72 to 8.87   0.26 to 2.29 +1.18 / +0.48 ``net10`` 1.03, ``net12``
                            flops                                                              1.01
``clknet_leaf_16__012399_`` lane 2 leaf, 31 flops    11.74 to 12.91 0.02 to 2.12 +0.42 / +0.38 ``eco_027761`` 2.00
``clknet_leaf_8__012400_``  lane 3 leaf, 10 flops    10.41 to 11.35 0.00 to 1.48 +0.31 / +0.45 ``metal_062522`` 1.31
=========================== ======================== ============== ============ ============= ==========================

The own change is the driver's delay and the largest change of wire delay
to a load. ``metal_049657`` is a new net of the patch, from
``spare_apb_g14_ao22_0/Y`` to ``spare_table_port3_g0_nand2_2/B``, 57 um
long with 39 um on M6 beside the trunk's M6 run. ``eco_027761`` is an ECO
net that the metal stage rerouted (70 um on M4 to M6), and ``net4``,
``net5``, ``net10`` and ``net12`` are the outputs of the port buffers of
``apb_paddr[3]``, ``apb_paddr[4]``, ``apb_paddr[9]`` and ``apb_psel``, which
the patch now reads. ``clknet_leaf_1_clk`` is a trunk despite its name:
it drives four buffers and the clock gates of lanes 2 and 3.

The path to the worst sink, from ``clock_arrival.txt`` on sign-off's
extraction::

  net                          driver                                   driver   wire        total fF to changed
  clknet_0_clk                 clkbuf_0_clk/Y                            +0.00  +0.00   25.32>25.33        0.000
  clknet_leaf_1_clk            clkbuf_leaf_1_clk/Y                       +0.13  +1.67   20.34>21.93        2.168
  clknet_2_0_0_clk             clkbuf_2_0_0_clk/Y                        +0.64  +0.00    3.02>3.02         0.000
  ...
  clknet_6_1__f_clk            clkbuf_6_1__f_clk/Y                       +1.07  +1.82   17.90>21.04        4.196
  clknet_leaf_103_clk          clkbuf_leaf_103_clk/Y                     +1.50  +0.01    5.02>5.15         0.003

Two trunks take the load, and the buffers behind them see a slower input
slew (``clknet_leaf_103_clk`` itself gained 0.13 fF). Split over the stages:

==================== ======= ======== ======== ======= ======
sinks, SS            change  trunks   leaves   behind  rest
                             beside   beside
==================== ======= ======== ======== ======= ======
``clk``, mean        +0.53   +0.34    +0.00    +0.18   +0.01
``clk``, worst sink  +6.92   +4.69    +0.00    +2.23   +0.00
``apb_pclk``, mean   +2.82   +1.97    +0.57    +0.28   +0.00
==================== ======= ======== ======== ======= ======

No sink has more than 0.21 ps in the rest. The flow's extraction gives
the same split (``clk`` mean +0.50 = 0.31 + 0.00 + 0.17 + 0.02). So
coupling to the changed nets accounts for the whole change: the skew's
latest register moved by 4.68 ps at FF, through ``clknet_leaf_1_clk`` and
``clknet_6_1__f_clk``, while the earliest did not move, and the skew rose
by 4.13 ps.

As a control, ``make clock-arrival-control`` extracts the ECO revision
again from its DEF, as the metal stage's last session extracts its own,
and compares it with the ECO revision's SPEF. All pins agree to 0.0001 ps,
so the way the metal revision was extracted adds nothing. A first try of
that control without the platform's layer and via resistances
(``setRC.tcl``) gave the ``clk`` sinks 3.9 ps more on average, with equal
capacitance and other via resistances, so the script loads them before it
extracts.

The ``m_axis_tready`` path
--------------------------

The 3.9 ps come from the register that the input delay counts from, not
from any delay on the path. The constraints take the register nearest the
clock's mean arrival (``at_mean_arrival``) and start the input delay at
its late arrival. Sign-off's reports of the two levels at SS::

  dcmp_eco  0.2947 ^ g_lane[1].u_expander.format[1]$_SDFFE_PP0P_/CLK
            0.9197 v input external delay
            1.2976   data arrival time     1.3455 data required time   0.0480 slack (MET)
  dcmp_m1   0.2986 ^ g_lane[2].u_regroup.queue[1][44]$_DFFE_PP_/CLK
            0.9236 v input external delay
            1.3015   data arrival time     1.3455 data required time   0.0441 slack (MET)

The data path and the capture at ``clockgate$_136/CLK`` are equal on both.
Coupling raised the mean arrival of ``clk`` by 0.54 ps (273.55 to 274.09
ps), which made ``queue[1][44]`` the nearest register in place of
``format[1]``. Both registers moved by 0.01 ps, but the new one's late
arrival lies 24.5 ps above its mean against 21.2 ps for the old one,
and its path passes a clock gate and one stage more. Every port budget
of ``clk`` counts from the same register, so the others moved with it.
Our own sessions pick other registers near the mean (the report ends with
the path as they time it), and there the loss is 0.54 ps on the flow's
extraction and 0.16 ps on sign-off's.

Consequence
-----------

Coupling is the cause, in full. ``dcmp_m1`` stays as released, since a
rebuild must give the same bytes, so ``flow/metal*.tcl`` is not changed
now. For a later metal change the route session could keep changed nets
off the tracks next to held clock trunks. After the held nets become
special wiring, the session would add one routing obstruction
(``odb::dbObstruction_create``) on each held trunk shape on M4 to M7,
widened by one track pitch and one spacing on each side, and remove them
before ``write_def``. The held clock nets are special wiring in that
session, and a rule of ``create_ndr`` and ``assign_ndr`` applies to the
nets that the router routes, so it would not keep other wires away from
them. Leaf nets and M2 and M3 would stay
open, because the spares' pins need them (``spare_apb_g0_ao22_1`` already
has one way in). The cost is detours of changed nets around 1,364 trunk nets with
about 6.8 mm of wire on M4 to M7, measured on the metal revision's
database. On this layout that would have moved ``metal_049657`` and
``eco_027761`` away from the two trunks that set the skew, and the
port-buffer nets away from ``apb_pclk``'s root. A
check after the route can read the coupling of clock nets to changed nets
from the final SPEF, as ``scripts/clock_arrival.py`` does.

On a new layout, such as the three-lane derivative's, a spacing rule on the trunks
(``create_ndr -name CLOCK_TRUNK -spacing`` at twice the layer's spacing on
M4 to M7, and ``assign_ndr`` on the trunk nets, or ``clock_tree_synthesis
-apply_ndr``) keeps every later wire a track away. Trunks carry 11% of
their capacitance as coupling on the ECO revision (123.5 of 1,132 fF on
the flow's extraction) against 5% on leaf nets, and the two trunks that
set the skew here gained 8 and 18%. The price is the neighbouring track on
each side of about 6.8 mm of trunk wire, some 14 mm of track against 234
mm of wire routed on M4 to M7 (sign-off's routing figures of
``dcmp_m1``). Where the trunks cross the crowded channels beside the
macros, that can cost detours or overflow, which only a trial route would
show.

What was not run
----------------

No route with obstructions or with a spacing rule was run, so the gain
above is not measured. The stage split counts a driver's change with its
own net even where a slower input slew caused it. TT was read only from
sign-off's sinks, and the ``shift`` mode, which uses the same tree, was
not compared. Hold was not traced. The ``m_axis_tready`` figures of our
own sessions differ from sign-off's, because the register nearest the
mean is picked by the constraints in each session. The run table has no
row for this record yet.
