Final sign-off of both revisions
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
6ce0e0c on 8 cores. It rebuilt the base from its sources to GDS, built the
ECO revision on the base's routed database, ran the sign-off command on
both levels side by side, and then the project's own checks on each. It
took 53 minutes and wrote ``runs/signoff.csv`` for both levels. The
base layout it built is the one of the trial route (the final DEF has the
same SHA-256 as the one in the working build).

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed; frozen, antenna, rebuilt, levels and faults had nothing to
                        judge, and record was written by this run
dcmp_eco SIGNOFF FAIL   23 passed; gatesim, equiv, rtl, frozen, power and ir failed
======== ============== =========================================================================

The project's own checks (``make -k checks`` on each level's final layout,
run again after the target stopped at the first miss):

============ ============================================= =============================================
check        dcmp                                          dcmp_eco
============ ============================================= =============================================
scan shift   PASS, 16 chains, 731 to 732 flops a clk chain PASS, 16 chains, 730 to 733 flops a clk chain
four-state   PASS, no control output unknown               PASS (ECO RTL)
utilization  FAIL, 51.47% (band 51.5 to 52.5%)             FAIL, 51.47%
SLVT share   PASS, 2.6%                                    PASS, 2.6%
clock tree   PASS                                          PASS
============ ============================================= =============================================

Base revision
-------------

Since the last pass (``signoff_pass.rst``, commit 6541b43) the base gained
the final limits (the outline's goal on ``die_area_um2``), the global
placement bands at the symbol-table pin faces that took global-route
overflow from 20 gcells to 0 (``route_overflow.rst``), and a larger
testbench (back-to-back APB transfers, the ECO's streams on both
revisions, three lanes). The RTL is unchanged.

==================================== =================== ===================
figure                               6541b43             6ce0e0c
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
the placement bands left 9,149 um2, so 51.47% of the L's free area is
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

The ECO's RTL checks pass at the base's bars: bench 16 of 16, coverage
98.3% of lines and 97.6% of branches, mutants 28 of 30 and 20 of 20, the
tensor gap 6 cycles (347 in the base) and 7.84 symbols a cycle while the
next table loads. Its layout stage added 332 cells and moved 12 (the goal
of at most 400 passed with 344), kept setup at +14.2 ps at SS and hold at
+7.0 ps at FF, and the scan chains shift clean.

The layout's logic is wrong. Sign-off's equivalence check found 1,119 of
11,118 registers whose next state differs from the patched RTL's netlist
(846 table-half length flops in all four lanes, the 128 prefetch bits
of lanes 0 and 2, 11 segment counters and two loader flops), so the testbench fails on the final
netlist from the first egress beat, and power and IR drop, which take
their activity from that run, could not run. The frozen check found 340
placement changes against the 4 allowed: the 332 gates that the patch
removed, and resized cells placed in the row's orientation. The cause and
the attempts after this run are in ``eco.rst``; the ECO revision is not
signed off.
