Final sign-off of both revisions
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
7188066 on 8 cores. It rebuilt the base from its sources to GDS, built the
ECO revision on the base's routed database (its patch compared exactly,
endpoint by endpoint, in 2 rounds and 689 s), checked the ECO's frozen
except list against the stage's log, ran the sign-off command on both
levels side by side, and then the project's own checks on each. It took
60 minutes (3,577 s) and wrote ``runs/signoff.csv`` for both levels. The
base's final DEF and netlist are the same, byte for byte, as those of the
earlier final run of commit 6ce0e0c. The clone had no lock to compare
with, so the lock check had nothing to judge there; CI runs it, and it
passes in the working copy.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   27 passed; lock, frozen, antenna, rebuilt, levels and faults had nothing
                        to judge, and record was written by this run
dcmp_eco SIGNOFF PASS   28 passed; lock, antenna, rebuilt, levels and faults had nothing to
                        judge, and record was written by this run
======== ============== =========================================================================

The project's own checks (``make -k checks`` on each level's final layout,
in the same target):

============ ============================================= =============================================
check        dcmp                                          dcmp_eco
============ ============================================= =============================================
scan shift   PASS, 16 chains, 731 to 732 flops a clk chain PASS, 16 chains, 730 to 733 flops a clk chain
four-state   PASS, no control output unknown               PASS (ECO RTL)
utilization  FAIL, 51.47% (band 51.5 to 52.5%)             PASS, 51.50% (9,155.0 of 17,775.9 um2)
SLVT share   PASS, 2.6%                                    PASS, 2.6%
clock tree   PASS                                          PASS
============ ============================================= =============================================

The target ended with status 2 because of the base's utilization miss.

``signoff run --release`` on these layouts, in the same clone with the
lock beside it, then gave ``SIGNOFF PASS dcmp: 29 passed`` and ``SIGNOFF
PASS dcmp_eco: 30 passed`` (not recorded; the figures are those above).

An earlier final run, of commit 6ce0e0c, gave SIGNOFF PASS for ``dcmp`` with
the same figures as below and SIGNOFF FAIL for ``dcmp_eco``, whose patch was
chosen on random vectors and was wrong in 1,119 registers (``eco.rst``).

Base revision
-------------

Since the last pass (``signoff_pass.rst``, commit 6541b43) the base gained
the final limits (the outline's goal on ``die_area_um2``), the global
placement bands at the symbol-table pin faces that took global-route
overflow from 20 gcells to 0 (``route_overflow.rst``), and a larger
testbench (back-to-back APB transfers, the ECO's streams on both
revisions, three lanes). The RTL is unchanged.

==================================== =================== ===================
figure                               6541b43             7188066
==================================== =================== ===================
setup slack, func, SS                +56.9 ps            +37.8 ps
setup slack, func, TT / FF           +282.0 / +367.6 ps  +284.7 / +355.8 ps
hold slack, func and shift, FF       +7.9 ps             +7.0 ps
setup slack, shift, SS               +4.92 ns            +4.93 ns
clock latency / skew, clk, SS        262 / 33.2 ps       285 / 33.4 ps
port registers from the mean         17.0 ps             12.2 ps
static IR drop, VDD                  1.26% (8.9 mV)      1.26% (8.8 mV)
power at TT, workload                103.1 mW            102.9 mW
global-route overflow, gcells        20                  0
logic cells / placed cells           47,934 / 57,115     47,934 / 56,746
die area (goal at most 36,543 um2)   not judged          36,542 um2
mutants, all / control               27 of 30 / 20 of 20 28 of 30 / 20 of 20
coverage, lines / branches           98.1% / 97.4%       98.1% / 97.4%
==================================== =================== ===================

The own utilization check misses its band by 0.03 points. The outline
was fixed at RTL freeze from the freeze layout's 9,185 um2 of cells, and
the placement bands left 9,149 um2 (the same on 7188066), so 51.47% of the L's free area is
under the 51.5% lower edge of the check's band around the
specification's 52%. The row stands in ``signoff/pending``.

Worst paths
~~~~~~~~~~~

Setup, func, SS (+37.8 ps), inside lane 1's expander, clk to clk. It
starts at ``g_lane[1].u_expander.read_pointer[1]`` (clock pin at 311.9
ps), runs through 31 cells of the write-count update (an AND2 with 23
loads at 0.497 ns, then AO and OA gates, an XNOR and a MAJ) and ends at
``g_lane[1].u_expander.write_count[5]``::

     7    4.4601    0.0826    0.1157    0.4277 ^ g_lane[1].u_expander.read_pointer[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    23   15.6626    0.0650    0.0519    0.4967 v _055804_/Y (AND2x2_ASAP7_75t_SL)
     4    2.8614    0.0207    0.0309    1.1666 v _056342_/Y (MAJx2_ASAP7_75t_SL)
     1    0.5473    0.0156    0.0156    1.4252 ^ _061288_/Y (INVx1_ASAP7_75t_R)
                    0.0156    0.0000    1.4253 ^ g_lane[1].u_expander.write_count[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                        1.4630   data required time
                                        0.0378   slack (MET)

Hold, FF, the same path in func and shift (+7.0 ps): the APB input
``apb_pwdata[31]`` through its input buffer and one AO32 into
``u_apb.request_data[31]``, on ``apb_pclk``::

     1    0.9243    0.0057    0.0129    0.0586 v input37/Y (BUFx2_ASAP7_75t_R)
     1    0.7145    0.0068    0.0127    0.0713 v _059860_/Y (AO32x1_ASAP7_75t_R)
                                        0.0643   data required time
                                        0.0070   slack (MET)

Neither worst hold path ends on an SRAM pin, and neither did the +7.9 ps
path of 6541b43 (``g_lane[1].u_regroup.queue[1][56]`` to ``queue[2][59]``,
flop to flop). The nearest hold path into an SRAM, timed by the flow on
the final layout at FF with its own extraction, is
``g_lane[2].u_expander.store_data[62]`` into ``g_lane[2].u_ob0.u_mem`` at
+12.4 ps. Every path into or out of an SRAM rests on its typical-only
Liberty view with a 10% derate, so those figures are estimates.

ECO revision
------------

The ECO revision is the base's routed database with the patch of
``flow/eco_patch.py`` applied by ``flow/eco.tcl`` (``eco.rst``). Its
patch has 101 rectification points and rebuilds 4 endpoints: 367 cells
created (4 flops), 267 pins rewired, 317 gates and 2 flops removed, and
every endpoint of the patched netlist proved equal to the ECO's
synthesized netlist before the layout step. The layout step added 369
cells (2 of them from repair) and moved none, so the goal on cells added
or moved passed at 369 of 400.

==================================== =================== ===================
figure                               dcmp                dcmp_eco
==================================== =================== ===================
setup slack, func, SS                +37.8 ps            +19.5 ps
setup slack, func, TT / FF           +284.7 / +355.8 ps  +283.2 / +354.4 ps
hold slack, func and shift, FF       +7.0 ps             +7.0 ps
setup slack, shift, SS               +4.93 ns            +4.93 ns
clock latency / skew, clk, SS        285 / 33.4 ps       285 / 33.5 ps
port registers from the mean         12.2 ps             12.4 ps
static IR drop, VDD                  1.26% (8.8 mV)      1.26% (8.8 mV)
power at TT, workload                102.9 mW            102.9 mW
logic cells / placed cells           47,934 / 56,746     47,416 / 56,796
cell area (sign-off)                 9,008 um2           9,014 um2
frozen: added, removed, resized,     not judged          369, 319, 15, 0,
moved, nets rerouted                                     1,214
mutants, all / control               28 of 30 / 20 of 20 28 of 30 / 20 of 20
coverage, lines / branches           98.1% / 97.4%       98.3% / 97.6%
tensor gap, 320-symbol tables        347 cycles          6 cycles
symbols a cycle while the next       8 (no overlap)      7.84
table loads
==================================== =================== ===================

Sign-off's equivalence and RTL checks found every register of the ECO
layout equal to the patched RTL's netlist and to the patched RTL, the
testbench passed on the final netlist (gatesim), and the frozen check
found no change to pins, pin order, outline or clock tree, and no
placement change outside the 319 listed removals.

Worst setup path of the ECO, func, SS (+19.5 ps): from lane 2's
``u_table_port.active`` flop, through the lane's lookup select and a
chain of OA222 gates, into ``g_lane[2].u_lane.bits[2][3]``::

    0.3197 ^ g_lane[2].u_table_port.active$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    0.4369 v g_lane[2].u_table_port.active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    0.6514 v remap5867/Y (OAI21x1_ASAP7_75t_SL)        28 loads
    0.9732 v _071153_/Y (OA21x2_ASAP7_75t_L)           20 loads
    1.3275 ^ _083200_/Y (INVx1_ASAP7_75t_R)
             slack 0.0195 (MET)

The worst hold path is the base's, ``apb_pwdata[31]`` into
``u_apb.request_data[31]`` at +7.0 ps, in both modes. The flow's decode
loop figure on the ECO layout, the worst path from each lane's
``pointer`` registers back to them at SS, is 97.7, 111.6, 78.6 and 149.6
ps for lanes 0 to 3.
