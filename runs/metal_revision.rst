Metal stage of dcmp_m1
======================

The metal revision ``dcmp_m1`` is made on the ECO revision's final layout
of release 1.3 by the scripted stage of ``flow/metal.mk`` (``doc/plan.rst``,
Spare cells and the metal revision). This record covers the stage's first
runs in the working tree, the two faults that the first sign-off run
found, and the figures of the layout that followed. The release run of
``release_1_4.rst`` rebuilt it from a clean clone.

Start
-----

The working tree's layouts were built at commit 66f884d, after release
1.3. ``make same-build SAME_BUILD_CHECKSUMS=runs/release_1_3_checksums.txt``
gave ``same_build: PASS 3 of 3 files`` for ``dcmp`` and for ``dcmp_eco``,
the GDS equal but for its stream dates. The stage repeats this check on
the ECO revision's files as its first step (``start_check.txt``) and stops
on any difference.

First route
-----------

The first run (commit c6805d1) mapped the trial's 127 cells and the CONTROL
flop onto spares and changed 260 nets. Every other net, 2,643 clock nets
and 57,023 others, became special wiring with 1,242,564 shapes. The router
ended four calls with the same three violations:

::

  violation type: Lef58EolKeepOut
        srcs: net:_022737_ net:_038093_
        bbox = (87.5210, 187.2540) - (87.5470, 187.2540) on Layer M2
  violation type: Lef58SpacingEndOfLine
        srcs: net:_022737_ net:_038093_

Both nets are changed nets, and they meet at the B1 and B2 pins of
``spare_apb_g0_ao22_1``. Those pins lie between two held M2 wires,
``clknet_leaf_110_clk`` at y = 187.425 um and ``net2895`` ending at
x = 87.561 um, y = 187.227 um, which leave one way into the pair. The
spare is now left out of the mapping (``METAL_AVOID_SPARES``), and the
same patch on other spares routed clean in one call (26 s).

First sign-off run
------------------

``signoff run signoff/dcmp_m1.toml`` on that layout (10 jobs) passed
frozen, equiv, rtl, lvs, routing, slack and gatesim, and failed
electrical:

::

  fail slew/func/SS: 7 pins over; worst spare_table_port1_g0_aoi21_2/A1 0.5599 ns (at most 0.32)
  fail port_buffers: 8 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[2],
       apb_paddr[3], apb_paddr[4], apb_paddr[5] and 3 more

The seven pins are the CONTROL net: one INVx1 beside the CONTROL flop
(39, 109 um) drove the table ports of lanes 1 and 2, a spare beside lane
0's, and the APB block's read mux at (87, 170 um), about 250 um of wire.
The port fault came from the patch itself: it is computed against the
netlist, where the address decode reads the ports' nets, and in the layout
each port drives only its buffer.

Two changes to the mapping followed (commit 0ce1474). A patch input that
reads an input port now reads the output of that port's buffer (15 pins
on 8 ports). A net that a patch cell drives over more than 60 um of wire
gets spare BUFx2s along a minimum spanning tree of its loads: the CONTROL
net got three (``spare_u17_buf_0``, ``spare_u21_buf_0`` and
``spare_u09_buf_0``). The run was stopped after the ir check, since the
layout had to change.

The team's equivalence tool gave no answer on the first layout
(``INCONCLUSIVE (exit 2)`` after 1,063 s, "4343 registers have no
partner"). The same netlist with the CONTROL flop renamed from
``spare_u17_sdfh_0`` to the RTL's ``u_apb.serial_load$_SDFFE_PP0P_`` was
proved in 37 s, and the trial's patched netlist, where the flop has the
RTL's name, in 36 s. The proof's copy of the netlist now takes the
register names of the spare flops that the patch used
(``EQUIV_RENAME_FILE``, commit ae59328). The layout's own names are
unchanged, because the frozen base layers compare cells by name.

The layout
----------

The stage on commit 0ce1474 (``make m1-gds``, 72 s):

========================================= ==================================
figure                                    value
========================================= ==================================
start check                               PASS, 3 of 3 files
spares used                               130: 40 NAND2, 24 NOR2, 23 INV,
                                          17 AO22, 12 AOI21, 10 OAI21, 3 BUF,
                                          1 SDFH
cells added, removed, resized, moved      0, 0, 0, 0
cells left in place, unloaded             39 (the patch's removals)
nets rerouted                             264 (249 with two pins or more)
held nets                                 2,643 clock nets, 57,022 others
router violations                         0 after one call
flow setup at SS / hold at FF             +22.9 ps / +7.4 ps (ECO: +19.7 /
                                          +6.6 ps)
own wiring check                          PASS, 59,668 nets held, 0 differ
========================================= ==================================

``make m1-pool-image`` draws the layout with the pool marked and the used
spares in green (``doc/images/dcmp_m1_spares.png``): 107 of them in the APB
block's dense groups, 12 at the table ports and 11 in four uniform
clusters between them, the CONTROL flop and its three buffers among those.

The flow's worst hold path moved from the ECO's to ``apb_pwdata[13]`` into
``u_apb.request_data[13]`` (+8.0 ps on the first layout, +7.4 ps with the
buffers). The held wiring check shows that no held wire moved; which of
the new wires changed that path's extracted delay was not traced.

Sign-off in the working tree
----------------------------

``signoff run signoff/dcmp_m1.toml`` on that layout (10 jobs, 26 minutes)
passed 29 checks, frozen among them with base layers, clock tree, pins,
pin order, outline and the M8 and M9 layers, and failed only ``record``,
because ``runs/signoff.csv`` had no row for the new level yet:

::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for dcmp_m1: run once with --record, and commit it
  SIGNOFF FAIL dcmp_m1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The release run records that row. ``make equiv-m1`` (4 threads) ended
``EQUIVALENT (exit 0)`` in 33 s, ``make m1-checks`` passed every check and
``make m1-checks-bad`` saw each of them refuse its bad copy, and ``make
handoff LEVEL=dcmp_m1`` passed. The figures beside the ECO revision of
release 1.3 (its release run, ``release_1_3.rst``):

==================================== =================== ===================
figure                               ``dcmp_eco`` 1.3    ``dcmp_m1``
==================================== =================== ===================
setup, func, SS / TT / FF            +48.0 / +227.9 /    +44.1 / +227.5 /
                                     +333.6 ps           +333.0 ps
hold, func and shift, SS / TT / FF   +25.4 / +14.8 /     +27.2 / +16.0 /
                                     +6.9 ps             +7.9 ps
setup, shift, SS / TT / FF           +4.92 / +5.10 /     +4.67 / +4.95 /
                                     +5.21 ns            +5.10 ns
worst setup path                     ``m_axis_tready``   the same, +44.1 ps
                                     fan-out, +48.0 ps
worst hold path, FF                  +6.9 ps             ``apb_pwdata[13]``
                                                         into
                                                         ``u_apb.request_data[13]``,
                                                         +7.9 ps
CONTROL flop to the table ports      none                +582.5 ps setup at SS,
                                                         +100.6 ps hold at FF
                                                         (flow's view)
APB registers                        not grouped         +247.4 ps
clock latency clk, SS                273.5 ps            274.1 ps
clock skew at the registers          29.9 ps             34.0 ps
port register skew, SS               17.8 ps             18.7 ps
cells added / removed / resized /    216 / 191 / 4 / 0   0 / 0 / 0 / 0
moved (against its start)
nets rerouted                        649                 264
spares used                          none                130
wire length                          411,041 um          413,362 um
static IR drop                       1.26% (8.8 mV)      1.26% (8.8 mV)
power at TT, workload                103.1 mW            103.1 mW
DRC beyond stock, LVS                0, clean            0, clean
==================================== =================== ===================

The path groups are sign-off's (``make m1-path-groups``). The CONTROL flop's
paths are never the worst into the table ports' ``hold`` flops, so
sign-off's facts only bound that group from below (406.6 ps), and the
figure in the table comes from the flow's final session, read again with
its parasitics. Clock latency and skew changed with no clock wire moved;
the mean apb_pclk arrival at SS rose from 85.5 to 88.3 ps. Where the 4 ps
of skew come from was not traced. Hold at FF is 1 ps better and setup at
SS 3.9 ps worse, on the same ``m_axis_tready`` path, none of whose nets is
on the change list.
