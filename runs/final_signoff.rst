Sign-off of both revisions with the SRAM margin
===============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
2028f0f on 8 cores, with the lock beside the clone. It rebuilt the base
from its sources to GDS with the layout flow of ``macro_derate.rst`` (the
margin on the SRAMs' views, face bands at both table faces, the gaps
between table rows kept free in global placement), built the ECO on that
base (patch compared exactly in 3 rounds, 1,397 s), checked the ECO's
frozen except list against the stage's log, ran the sign-off command on
both levels side by side and then the project's own checks on each. It
took 67 minutes (3,991 s), ended with status 0, and wrote
``runs/signoff.csv`` for both levels. Its final DEFs are the same, byte for
byte, as those of the working build that the trials of
``macro_derate.rst`` and ``eco.rst`` describe.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed, lock among them; frozen, antenna, rebuilt, levels and faults
                        had nothing to judge, and record was written by this run
dcmp_eco SIGNOFF PASS   29 passed, lock among them; antenna, rebuilt, levels and faults had
                        nothing to judge, and record was written by this run
======== ============== =========================================================================

The project's own checks (``make -k checks`` on each level's final layout,
in the same target):

============ ============================================= =============================================
check        dcmp                                          dcmp_eco
============ ============================================= =============================================
scan shift   PASS, 16 chains, 731 to 732 flops a clk chain PASS, 16 chains, 731 to 733 flops a clk chain
four-state   PASS, no control output unknown               PASS (ECO RTL)
utilization  PASS, 51.90% (9,225.4 of 17,775.9 um2)        PASS, 51.92% (9,229.8 of 17,775.9 um2)
SLVT share   PASS, 3.4% (1,974 of 57,902 cells)            PASS, 3.4% (1,985 of 57,953 cells)
clock tree   PASS                                          PASS
============ ============================================= =============================================

``signoff run --release`` on these layouts, in the same clone (``-j 7``,
each level with its own ``--out``), then gave ``SIGNOFF PASS dcmp: 29
passed`` and ``SIGNOFF PASS dcmp_eco: 30 passed``, with lock and record
(the figures above against ``runs/signoff.csv``) passing. ``make handoff``
in the same clone built and checked the views of both revisions in 3.5
minutes (views, notch and abstract checks passing); ``doc/integration.rst``
takes its hand-off figures from it.

A later clean clone of commit 7543fd1 (documents only after 2028f0f), with
the lock beside it, ran ``make signoff`` in 62.5 minutes on 15 cores and
gave ``SIGNOFF PASS dcmp: 29 passed`` and ``SIGNOFF PASS dcmp_eco: 30
passed``, lock and record among them, with every own check passing and
every figure equal to this record's. Release 1.1 (``release_1_1.rst``)
follows from it.

Base revision
-------------

Since the final run of commit 7188066 (``release_signoff.rst``) only the
layout flow changed; the RTL, constraints, outline, pins and macro
placement are the same.

==================================== =================== ===================
figure                               7188066             2028f0f
==================================== =================== ===================
setup slack, func, SS                +37.8 ps            +68.3 ps
setup slack, func, TT / FF           +284.7 / +355.8 ps  +284.6 / +351.3 ps
hold slack, func and shift, FF       +7.0 ps             +3.2 ps
setup slack, shift, SS               +4.93 ns            +4.92 ns
clock latency / skew, clk, SS        285 / 33.4 ps       261 / 36.5 ps
port registers from the mean         12.2 ps             12.1 ps
static IR drop, VDD                  1.26% (8.8 mV)      1.27% (8.9 mV)
power at TT, workload                102.9 mW            103.1 mW
global-route overflow, gcells        0                   0
logic cells / placed cells           47,934 / 56,746     47,934 / 57,902
cell area (sign-off) / own check     9,008 / 9,149 um2   9,084 / 9,225 um2
utilization (own check)              51.47%, missed      51.90%
die area (goal at most 36,543 um2)   36,542 um2          36,542 um2
mutants, all / control               28 of 30 / 20 of 20 28 of 30 / 20 of 20
coverage, lines / branches           98.1% / 97.4%       98.1% / 97.4%
==================================== =================== ===================

Sign-off's cell area leaves out the taps and end caps that the own check
counts (4,836 cells, 141 um2).

Worst paths
~~~~~~~~~~~

Setup, func, SS (+68.3 ps), inside lane 3's expander, clk to clk. It
starts at ``g_lane[3].u_expander.read_pointer[1]`` (clock pin at 287.2
ps), runs through 31 cells of the close decision (an AND2 with 17 loads
at 0.459 ns, then AO, OA and OR gates and an XOR) and ends at
``g_lane[3].u_expander.decided``::

     3    1.5875    0.0418    0.0932    0.3804 v g_lane[3].u_expander.read_pointer[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    17    9.5753    0.0420    0.0425    0.4591 v _055468_/Y (AND2x2_ASAP7_75t_SL)
     1    0.7791    0.0132    0.0333    1.1374 v _062021_/Y (XOR2x2_ASAP7_75t_L)
     1    0.5743    0.0163    0.0324    1.3653 ^ _075666_/Y (AO33x2_ASAP7_75t_L)
                    0.0163    0.0000    1.3653 ^ g_lane[3].u_expander.decided$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                        1.4337   data required time
                                        0.0683   slack (MET)

The SRAM-launched paths that the margin was for (lane 0's ST0 read data
into ``kept_add``) are no longer among the worst; the flow, timing them
with the margin, ends at +49.8 ps at SS.

Hold, FF, the same path in func and shift (+3.2 ps): lane 3's expander
store data into its first output buffer's write data pin, flop to SRAM,
through one inverter and one hold buffer::

     2    3.9853    0.0339    0.0459    0.1860 ^ g_lane[3].u_expander.store_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     1    1.2684    0.0141    0.0120    0.1980 v _052183_/Y (INVx1_ASAP7_75t_R)
     2    6.6380    0.0460    0.0272    0.2252 v hold6738/Y (HB1xp67_ASAP7_75t_SL)
                    0.0346    0.0013    0.2265 v g_lane[3].u_ob0.u_mem/wd_in[0] (fakeram7_128x64)
                              0.0080    0.1812   clock uncertainty
                              0.0500    0.2233   library hold time
                                        0.0032   slack (MET)

This path ends on an SRAM pin, so its figure rests on the macro's
typical-only view and is an estimate. The 50 ps hold time is the typical
view's; the flow gives the path +5.7 ps with its own extraction, and
sign-off 2.5 ps less. The worst hold path to a flop is the APB input
``apb_pwdata[11]`` into ``u_apb.request_data[11]`` at +8.1 ps.

ECO revision
------------

The ECO revision is the new base's routed database with the patch of
``flow/eco_patch.py`` applied by ``flow/eco.tcl`` (``eco.rst``, section
*On the new base*). Its patch has 92 rectification points and 311 new
cells, with every endpoint of the patched netlist proved equal to the
ECO's synthesized netlist before the layout step. The layout step added
317 cells and moved 3, so the goal on cells added or moved passed at 320
of 400.

==================================== =================== ===================
figure                               dcmp                dcmp_eco
==================================== =================== ===================
setup slack, func, SS                +68.3 ps            +11.6 ps
setup slack, func, TT / FF           +284.6 / +351.3 ps  +276.9 / +345.4 ps
hold slack, func and shift, FF       +3.2 ps             +3.2 ps
setup slack, shift, SS               +4.92 ns            +4.92 ns
clock latency / skew, clk, SS        261 / 36.5 ps       261 / 37.1 ps
port registers from the mean         12.1 ps             12.1 ps
static IR drop, VDD                  1.27% (8.9 mV)      1.27% (8.9 mV)
power at TT, workload                103.1 mW            103.1 mW
logic cells / placed cells           47,934 / 57,902     47,416 / 57,953
cell area (sign-off)                 9,084 um2           9,089 um2
frozen: added, removed, resized,     not judged          317, 266, 14, 3,
moved, nets rerouted                                     1,003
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
placement change outside the 267 listed start cells.

Worst setup path of the ECO, func, SS (+11.6 ps): from lane 2's
``u_table_port.active`` flop, through the lane's lookup select (two
buffers and an OAI22 with 26 loads) and a chain of AO221 gates, into
``g_lane[2].u_lane.pointer[2]``::

     5    9.9914    0.1066    0.1111    0.4133 v g_lane[2].u_table_port.active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
    24   26.9316    0.1010    0.0611    0.5973 ^ rebuffer4269/Y (BUFx3_ASAP7_75t_SL)
    26   14.0178    0.1200    0.0658    0.6631 v _070376_/Y (OAI22x1_ASAP7_75t_SL)
     1    0.5362    0.0133    0.0285    1.4316 v _071974_/Y (AO21x1_ASAP7_75t_L)
                    0.0133    0.0000    1.4317 v g_lane[2].u_lane.pointer[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
                                        0.0116   slack (MET)

It is the same family as the previous ECO's worst path (``active`` into
the lane's ``bits`` at +19.5 ps): the ECO's stall enters the lane's
advance there. The worst hold path is the base's, at +3.2 ps, in both
modes. The flow's decode loop figure on the ECO layout, the worst path
from each lane's ``pointer`` registers back to them at SS with the
margin, is 144.8, 173.3, 122.8 and 130.9 ps for lanes 0 to 3.
