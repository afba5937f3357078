Speed grade at 900 MHz
======================

``dcmp_900`` is the ECO revision's RTL built again by the whole flow with
``clk`` at 1.111 ns (``constraints/func_900.sdc``), in the released
revisions' slot. This record is the first and only closure run of that
level, on commit 4d0564e: ``make gds LEVEL=dcmp_900`` on 8 threads (3
minutes from synthesis to GDS), then ``signoff run signoff/dcmp_900.toml
-j 8`` (35 minutes, 10 GB at its peak). The flow's settings, the SRAM
margins of release 1.1 among them (late 1.47, early 0.72, hold 1.14), and
the RTL are unchanged. Every check passed but ``record``, which fails
until a run with ``--record`` has written the level's row. That row came
from the release run (``release_1_2.rst``).

What we expected
----------------

The plan's budget was taken from the released ECO layout. Timed again in
the flow's own view with the 900 MHz constraints (``make path-groups
STAGE=6_final SDC_FUNC=constraints/func_900.sdc`` on the 1.1 layout), it
misses by 93 ps. The worst groups are the address into lane 2's input
buffer, the expander's close decision and a table half's clock-gate
enable, each near 90 ps short, with the pointer paths up to 59 ps short.
The egress ready path keeps 57 ps.

What the flow did
-----------------

Synthesis at 1.111 ns gave 48,565 cells against the ECO revision's 47,496
at 800 MHz, with 12.3% LVT and 9.4% SLVT against 6.5% and 5.0%. The
placement, clock tree and route stages' repair then sized cells and
swapped Vt, and left 14.2% LVT and 5.4% SLVT on the final layout. It needed no change of
placement, no RTL change and no settings of its own. The slack in the
flow's view was +53.1 ps after placement, +27.4 ps after the tree, +27.3 ps after routing and
+27.3 ps on the final layout, with no setup miss at any stage. Global
routing left 2 gcells over capacity and detailed routing ended with 0
violations.

====================== ================ ================ =================
figure                 ``dcmp_eco`` 1.1 ``dcmp_900``      change
====================== ================ ================ =================
standard cells         58,093           57,874           -219
LVT / RVT / SLVT       5,820 / 50,292   8,199 / 46,550   +2,379 / -3,742
                       / 1,981          / 3,125          / +1,144
SLVT share             3.4%             5.4%             +2.0 points
delay cells (HB)       4,477            3,682            -795
cell area with taps    9,242.3 um2      9,248.6 um2      +6.3 um2
utilization            51.99%           52.03%           +0.04 points
====================== ================ ================ =================

The area grew by 6.3 um2, 84 um2 below the band's top of 52.5%
(``scripts/utilization.py``). The Vt swaps keep the footprint, and fewer
delay cells paid for the larger drives.

Slack by path group
-------------------

The table gives the worst setup slack of each group of the plan (SS,
``func``) and the worst hold (FF). The first column is the released ECO
layout timed at 1.111 ns in the flow's view, the next three are the speed
grade's stages in the flow's view (``make speed-path-groups STAGE=...``),
and the last is sign-off's view of the run above (``make
speed-path-groups-signoff``). The flow's view carries the SRAM margins,
so it is tighter than sign-off's wherever a path touches an SRAM.
Sign-off times only the finished layout, so its view has one column.

================================= ========= ========= ======= ======= ==========
group (ps)                        1.1 ECO   place     route   final   sign-off
                                  at 900
================================= ========= ========= ======= ======= ==========
worst setup                       -93.3     +53.1     +27.3   +27.3   +44.6
worst hold, FF                    +7.3      \(SS)     +6.8    +6.8    +7.4
into the pointer registers,       -18.6     +78.2     +58.4   +58.4   +67.7
lane 0
lane 1                            -1.4      +85.9     +64.0   +64.0   +78.9
lane 2                            -59.0     +75.5     +56.5   +56.5   +69.2
lane 3                            -41.2     +101.2    +67.7   +67.7   +85.6
pointer to pointer loop, lane 0   -8.4      +96.6     +89.3   +89.3   >= 67.7
lane 1                            +52.3     +126.8    +101.7  +101.7  >= 78.9
lane 2                            -18.9     +98.7     +75.3   +75.3   >= 69.2
lane 3                            -7.4      +114.8    +94.5   +94.5   >= 85.6
SRAM-launched                     -63.7     +70.6     +56.0   +56.0   >= 127.0
into the SRAMs                    -93.3     +130.8    +27.3   +27.3   +57.5
expander close decision           -92.6     +55.5     +38.1   +38.1   +50.5
table halves' clock-gate enables  -87.7     +365.3    +219.1  +219.1  +229.9
``m_axis_tready`` fan-out (G1)    +56.6     +205.2    +39.3   +39.3   +44.6
ingress outputs                   +136.8    +324.7    +272.2  +272.2  +312.5
egress outputs                    -1.5      +140.3    +120.2  +120.2  +159.6
APB outputs                       +5127.1   +5076.4   +5049.5 +5049.5 +5073.6
================================= ========= ========= ======= ======= ==========

Placement is timed with ideal clocks at SS alone, so it has no FF hold
figure. Sign-off's facts give one worst path an endpoint, so a group that
is known only by the endpoints it reaches is marked ``>=``: the group's
own worst path is at least that good. The pointer groups take both
``pointer`` and its copy ``pointer_sum``. The paths into the pointer
registers start at the table port's ``active`` flop in every lane, as in
the 800 MHz revisions. The loop keeps 67.7 ps or more at sign-off, in one
cycle.

Causes and fixes by group
-------------------------

*Pointer paths and loop.* No lever of our own was needed. Synthesis at
1.111 ns and the flow's repair moved about 3,500 cells from RVT to LVT and
SLVT over the block, and the loop's cells are among them. Lane 2, 59 ps
short at 900 MHz on the 1.1 layout, ends at +56.5 ps in the flow's view.
We did not break the Vt change down by unit, because the flat netlist
keeps no module names on most cells.

*SRAM paths.* The address into the input buffers
(``g_lane[N].u_ib.u_mem/raddr_in``) carries the flow's late SRAM margin
and is the flow's worst path at every stage after the tree (+27.3 ps). At
sign-off, with the SDC's 10% on the macros, it has +57.5 ps. Paths
launched by the symbol tables' read data have +56.0 ps in the flow.

*Expander close decision.* The worst endpoint is still ``decided`` in an
expander, now lane 1's, at +50.5 ps at sign-off. The path starts at the
read pointer, as in 1.1.

*Clock-gate enables.* The 1.1 figure comes from the ECO's patched
enable, rebuilt from the smallest cells on the routed base. Synthesized
from the patched RTL, the enable has +219.1 ps in the flow's view.

*Egress ready fan-out (G1).* This is the one group that lost slack
against the 1.1 layout at 900 MHz, and it is sign-off's worst path:
``m_axis_tready`` to ``u_egress.skid_valid`` at +44.6 ps::

    0.6250    0.9084 ^ input external delay
    0.0215    0.9319 ^ input46/Y (BUFx3_ASAP7_75t_SL)
    0.0538    0.9857 ^ hold7693/Y (HB2xp67_ASAP7_75t_R)
    0.0397    1.0254 ^ _057476_/Y (OR2x2_ASAP7_75t_R)
    ...
    0.0788    1.2512 v hold7790/Y (HB3xp67_ASAP7_75t_R)
              1.2958   data required time
              0.0447   slack (MET)

The input's buffer is already SLVT. Two delay cells from the flow's hold
repair take 133 ps of the path at SS, while the hold slack from
``m_axis_tready`` at FF is 36.8 ps at ``u_egress.out_valid`` and 46.5 ps at
``skid_valid``. The skid register is clocked 47 ps before the mean
arrival that the port budget counts from, so its hold check from the port
is that much harder than at a register on the mean.
We left the path as it is, because it passes with 44.6 ps. A margin
beyond that would come first from a smaller delay cell in the place of
``hold7693``, whose hold slack allows about 20 ps less delay at FF.

Other figures at sign-off
-------------------------

========================================= ================= =================
figure                                    ``dcmp_eco`` 1.1  ``dcmp_900``
========================================= ================= =================
setup, func, SS / TT / FF                 +63.2 / +279.4 /  +44.7 / +188.1 /
                                          +347.0 ps         +261.9 ps
hold, func and shift, FF                  +8.4 ps           +7.4 ps
setup, shift, SS                          +4.92 ns          +4.90 ns
clock latency, clk, SS / TT / FF          260.6 / 189.2 /   259.4 / 188.3 /
                                          150.2 ps          149.3 ps
clock skew / port register skew           39.5 / 11.4 ps    29.1 / 9.9 ps
clock slew                                27.2 ps           28.8 ps
static IR drop                            1.27% (SRAMs at   1.41% (SRAMs at
                                          1.8 mW)           2.03 mW)
power at TT, workload                     103.1 mW at       115.8 mW at
                                          800 MHz           900 MHz
========================================= ================= =================

The power figure is an estimate, since 101.4 mW of it is the SRAMs' share
from their typical-only views. The project's own checks all passed on the
layout (``make speed-checks CHECK_STAGE=final``): scan shift through 16
chains with 0 mismatches, the four-state reset run, utilization 52.03%,
SLVT 5.4% and the clock tree. ``make check-same_slot LEVEL=dcmp_900``
found the outline, the 20 macros, the VDD and VSS wiring and the scan plan
equal to the base's (40 of 40 items), and sign-off's ``frozen`` check held
the pins, pin order and outline to the base's final layout.

.. image:: ../doc/images/dcmp_900_layout.png
   :width: 300

.. image:: ../doc/images/dcmp_900_congestion.png
   :width: 300

The congestion map (global route, usage against capacity) shows the same
picture as the 800 MHz layouts: the table faces and the SRAM channels are
the busiest places. We did not locate the 2 gcells over capacity, which
detailed routing resolved.

What was not done
-----------------

No lever beyond the flow's own was tried, because the first run passed,
so no second or third attempt was needed. Sign-off's ``record`` check
needs the release run's row, which was not written by this run. The
margin on the egress ready path was not improved (above).
