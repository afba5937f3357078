Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
a1e0bc1 on 8 cores, with the lock beside the clone. It rebuilt the base
from its sources with the SRAM hold margin of ``sram_hold.rst``, built the
ECO on it with the patch step and layout stage of ``eco_loop.rst`` (patch
compared exactly in 2 rounds, 580 s), checked the ECO's frozen except list
against the stage's log, ran the sign-off command on both levels side by
side and then the project's own checks on each. It took 53 minutes, ended
with status 0 and wrote ``runs/signoff.csv`` for both levels. Its final
DEFs are the same, byte for byte, as those of the working build that
``sram_hold.rst`` and ``eco_loop.rst`` describe. The RTL, constraints,
outline, pins and macro placement are those of 1.0.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed, lock among them; frozen, antenna, rebuilt, levels and faults
                        had nothing to judge, and record was written by this run
dcmp_eco SIGNOFF PASS   29 passed, lock among them; antenna, rebuilt, levels and faults had
                        nothing to judge, and record was written by this run
======== ============== =========================================================================

============ ============================================= =============================================
own check    dcmp                                          dcmp_eco
============ ============================================= =============================================
scan shift   PASS, 16 chains, 731 to 732 flops a clk chain PASS, 16 chains, 730 to 733 flops a clk chain
four-state   PASS, no control output unknown               PASS (ECO RTL)
utilization  PASS, 51.98% (9,240.2 of 17,775.9 um2)        PASS, 51.99% (9,242.3 of 17,775.9 um2)
SLVT share   PASS, 3.4% (1,971 of 58,074 cells)            PASS, 3.4% (1,981 of 58,093 cells)
clock tree   PASS                                          PASS
============ ============================================= =============================================

In the same clone, ``make equiv-eco EQUIV_THREADS=4`` proved the final ECO
netlist equal to the patched RTL, and ``make equiv-eco-bad`` found the
changed copy unequal (figures in ``eco.rst``). ``signoff run --release``
and ``make handoff`` ran there too (below).

An earlier clean clone of commit 21c9886, the first candidate, with the
SRAM hold margin and the isolation buffers but not yet the wide gates,
also gave ``SIGNOFF PASS`` for both levels (28 and 29 checks) with every
own check passing, in 66 minutes: base as below, ECO setup +63.4 ps, hold
+8.4 ps, 334 cells added or moved. It is not the release.

Figures
-------

==================================== =================== =================== =================== ===================
figure                               dcmp 1.0            dcmp 1.1            dcmp_eco 1.0        dcmp_eco 1.1
==================================== =================== =================== =================== ===================
setup slack, func, SS                +68.3 ps            +64.1 ps            +11.6 ps            +63.2 ps
setup slack, func, TT / FF           +284.6 / +351.3 ps  +286.0 / +351.2 ps  +276.9 / +345.4 ps  +279.4 / +347.0 ps
hold slack, func and shift, FF       +3.2 ps (SRAM pin)  +8.7 ps (flop)      +3.2 ps (SRAM pin)  +8.4 ps (flop)
worst hold at an SRAM pin, FF        +3.2 ps             +12.5 ps            +3.2 ps             +12.5 ps
setup slack, shift, SS               +4.92 ns            +4.92 ns            +4.92 ns            +4.92 ns
paths into the pointer registers,    129.2, 147.4, 85.2, 131.4, 157.3, 91.2, 41.1, 54.4, 11.6,   132.0, 154.5, 90.1,
SS, lanes 0 to 3 (ps)                124.7               114.8               50.6                115.4
clock latency, clk, SS / TT / FF     260.6 / 189.3 /     260.5 / 189.1 /     260.6 / 189.3 /     260.6 / 189.2 /
                                     150.3 ps            150.1 ps            150.3 ps            150.2 ps
clock skew, clk                      36.5 ps             38.8 ps             37.1 ps             39.5 ps
port registers from the mean         12.1 ps             11.4 ps             12.1 ps             11.4 ps
static IR drop, VDD                  1.27% (8.9 mV)      1.27% (8.9 mV)      1.27% (8.9 mV)      1.27% (8.9 mV)
power at TT, workload                103.1 mW            103.1 mW            103.1 mW            103.1 mW
logic cells / placed cells           47,934 / 57,902     47,934 / 58,074     47,416 / 57,953     47,416 / 58,093
cell area (sign-off)                 9,084 um2           9,099 um2           9,089 um2           9,101 um2
frozen: added, removed, resized,     not judged          not judged          317, 266, 14, 3,    207, 188, 2, 0,
moved, nets rerouted                                                         1,003               643
ECO cells added or moved (goal 400)                                          320                 207
mutants, all / control               28 of 30 / 20 of 20 28 of 30 / 20 of 20 28 of 30 / 20 of 20 28 of 30 / 20 of 20
coverage, lines / branches           98.1% / 97.4%       98.1% / 97.4%       98.3% / 97.6%       98.3% / 97.6%
tensor gap, 320-symbol tables        347 cycles          347 cycles          6 cycles            6 cycles
==================================== =================== =================== =================== ===================

The 1.0 columns are the run of ``final_signoff.rst`` (commit 2028f0f). The
paths into the pointer registers are the worst setup slack at any pointer
bit of each lane, from sign-off's timing of that endpoint. The loop from
pointer to pointer, in the flow's view, is 130.6, 191.3, 120.1 and 131.6
ps on both 1.1 revisions (``eco_loop.rst``).

Worst paths
-----------

Setup, func, SS, both revisions: lane 3's expander close decision, from
``read_pointer[2]`` to ``decided`` (+64.1 ps base, +63.2 ps ECO), the
base's own logic. The ECO's second path is its own, a table half's
clock-gate enable rebuilt by the patch (+65.3 ps)::

     1    0.5882    0.0286    0.0818    0.3642 v u_loader.abort_busy$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     1    4.2344    0.0732    0.0937    0.7122 ^ eco_052054/Y (AO32x1_ASAP7_75t_R)
    12   20.7983    0.1342    0.0808    0.8713 ^ eco_053813/Y (AND2x2_ASAP7_75t_L)
     5   13.9547    0.2209    0.1698    1.0411 ^ eco_053820/Y (AND4x1_ASAP7_75t_R)
     1    8.5234    0.1355    0.1186    1.1597 ^ eco_053821/Y (AO21x1_ASAP7_75t_R)
                    0.1360    0.0050    1.1646 ^ g_lane[1].u_table_port.g_half[0].u_clock_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                        0.0653   slack (MET)

Hold, FF, func and shift, both revisions: a scan path in lane 1, from
``next_word0[54]`` to the scan input of ``read_pad`` (+8.7 ps base, +8.4
ps ECO), flop to flop, so it rests on no SRAM view. The worst SRAM pin is
lane 1's first output buffer ``wd_in[5]`` at +12.5 ps, an estimate on the
macro's typical-only view with the flow's 7 ps margin behind it.

Release checks and hand-off
---------------------------

``signoff run --release`` on these layouts, in the same clone (``-j 7``,
each level with its own ``--out``, side by side, 32 minutes), gave
``SIGNOFF PASS dcmp: 29 passed`` and ``SIGNOFF PASS dcmp_eco: 30 passed``,
with lock and record (the figures above against ``runs/signoff.csv``)
passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` in the same clone built and checked the views of both
revisions in 3.2 minutes, beside those runs (views, notch and abstract
checks passing). ``doc/integration.rst`` takes its hand-off figures from
it: the clock-to-output of ``m_axis_tvalid`` is 417.6 ps at slow (400.7
ps in 1.0), and the nearest shape to the notch is an M3 wire at 0.031 um.

Not run
-------

``make signoff`` does not run the team's equivalence tool on the ECO
netlist; it was run by hand in the clone (``eco.rst``). ``LANES = 3`` was
not placed. The hold figures at SRAM pins rest on the macros'
typical-only views and are estimates.
