Spare-cell pool in the base layers
==================================

The base layers of release 1.3 carry a pool of spare cells for metal-only
changes (``doc/plan.rst``, Spare cells and the metal revision). This record
covers how the pool was sized, what it holds, and what it did to the base
and the ECO revision. The layouts were built in the working tree at commit
0992156 (``make gds``, ``make eco-gds``, ``make speed-gds``), and the release
run of ``release_1_3.rst`` rebuilt them from a clean clone.

Sizing from a trial of the metal change
---------------------------------------

The metal RTL (``eco/dcmp_m1.patch`` on the ECO revision, commit c31e7a0)
was synthesized with every combinational cell but the pool's kinds left
out (``make m1-trial``), and its changed cones were copied into release
1.2's ECO netlist with the ECO's own patch step. The patch created 127
cells and the CONTROL flop at 15 points, and ``flow/pool_demand.py``
counted them by the site that each cell's output reaches:

=========== ===== ===== ===== ===== ===== ===== ==== =====
site        NAND2 NOR2  INV   AO22  OAI21 AOI21 flop total
=========== ===== ===== ===== ===== ===== ===== ==== =====
APB block   32    24    23    17    10    4     1    111
table port  2     0     1     0     0     2     0    5
=========== ===== ===== ===== ===== ===== ===== ==== =====

The table-port figures are those of each of the four lanes. Three cells
that feed both the APB block's read mux and the table ports count at both
sites. The APB block's share is large because the copied cones are whole:
the read mux bit of ``read_hold[0]`` alone came with 33 cells, and the
address check that now admits 0x034 with 18. We took the count as it
came, and three spares of each kind for each cell gave the dense groups:
333 cells at the APB block and 15 at each table port. ``make m1-trial``
run again (4 threads) against the pooled ECO layout of commit 0992156 gave
the same 127 cells at 15 points and the same table, so the pool does not
change what the metal change needs.

What the pool holds
-------------------

``flow/spare_pool.tcl`` runs after the first global placement. Its log on
the base::

    spare pool: 24 uniform clusters of 12 cells at a pitch of 24 um
    spare pool: site table_port0, 15 cells in 1 groups about (41.8, 29.4)
    spare pool: site table_port1, 15 cells in 1 groups about (97.4, 61.7)
    spare pool: site table_port2, 15 cells in 1 groups about (41.3, 97.8)
    spare pool: site table_port3, 15 cells in 1 groups about (41.9, 160.6)
    spare pool: site apb, 333 cells in 21 groups about (86.7, 175.2)
    spare pool: 779 cells, ties included, in 49 groups

A pitch of 27 um gave 15 clusters, since many grid points fall on the
macros and the table-face bands, and 21 um gave 33, so 24 um was kept for
0.39% of the cell area. The first APB run placed its groups 55 um away, in
the decode channel, because the groups' slots were one group width apart
and none fitted in the 8.4 um of the back channel beside the face bands.
The groups now take the nearest free place on a 1.08 um grid.

``scripts/spare_pool.py`` on the base's final layout
(``make check-spare_pool``):

===== ===== ========
kind  cells area um2
===== ===== ========
nand2 168   14.70
nor2  120   10.50
inv   129   5.64
buf   24    1.75
aoi21 60    7.00
oai21 54    6.30
ao22  75    9.84
xor2  24    4.20
sdfh  27    9.84
tielo 49    2.14
tiehi 49    2.14
all   779   74.1
===== ===== ========

The pool is 0.80% of the 9,300.8 um2 of cells, the uniform part 36.0 um2
(0.39%) and the dense part 38.0 um2. Within 25 um of each site's anchor
(the ``hold`` flop, or the mean place of the APB block's changed registers)
the final layout holds:

=========== ========================= ====================================================
site        anchor (um)               spares held / asked
=========== ========================= ====================================================
table_port0 43.7, 34.3                aoi21 8/6, inv 5/3, nand2 8/6
table_port1 97.3, 58.1                aoi21 7/6, inv 5/3, nand2 8/6
table_port2 42.2, 100.7               aoi21 8/6, inv 7/3, nand2 10/6
table_port3 41.7, 155.5               aoi21 8/6, inv 6/3, nand2 8/6
apb         87.2, 169.7               ao22 51/51, aoi21 12/12, inv 69/69, nand2 96/96,
                                      nor2 72/72, oai21 30/30, sdfh 3/3
=========== ========================= ====================================================

The APB block holds exactly what was asked, with nothing to spare. Its
anchor lies 5.5 um south of where the pool was placed, and every group
still falls within reach. All 27 spare flops have D on their group's tie-low
net, a clock from ``clk`` through buffers only, and a place in a scan
chain. The picture ``doc/images/dcmp_spare_pool.png`` (``make
pool-image``) marks the uniform clusters red, the table-port groups blue
and the APB groups orange. A copy of the layout without the APB block's
spare names fails the check (``make check-spare_pool-bad``).

Effect on the layouts
---------------------

The ECO patch step first took the spare flops for registers that the ECO
had removed, swept them, and stopped with their scan outputs undriven
(``FAIL: net spare_u01_sdfh_0_qn has loads and no driver after the
patch``). It now leaves cells named ``spare_`` alone (commit c79652e).

Figures beside release 1.2's. Flow figures are the flow's own view;
sign-off figures come from a full sign-off run of the pooled base
(SIGNOFF PASS, 29 passed) and a ``slack,electrical,frozen`` run of the
pooled ECO revision, both in the working tree.

=============================================== =================== ===================
figure                                          release 1.2         pooled
=============================================== =================== ===================
base, setup in the flow at place / tree /       +75.1 / +28.2 /     +63.4 / +50.0 /
route                                           +45.2 ps            +21.3 ps
base, hold at FF in the flow, route             +7.4 ps             +3.3 ps
base, into the pointer registers, lanes 0 to 3  119.9, 138.0, 81.4, 123.8, 124.9, 125.9,
(flow, final)                                   97.4 ps             94.3 ps
base, sign-off setup SS / hold FF               +64.1 / +8.7 ps     +43.4 / +6.7 ps
ECO, sign-off setup SS / hold FF                +63.2 / +8.4 ps     +48.0 / +6.9 ps
ECO patch: cells created, points                197, 75             209, 75
ECO stage: cells added / removed / resized /    207 / 188 / 2 / 0   216 / 191 / 4 / 0
moved
ECO stage: nets rerouted                        425                 467
global route at the table faces, overflow,      0, 96%              0, 95%
fullest gcell (base)
utilization, base / ECO                         51.98% / 51.99%     52.32% / 52.34%
cells placed, base                              58,074              58,324
SLVT share, base                                3.4%                4.0%
static IR drop, base                            1.27%               1.26% (8.8 mV)
power at TT, workload, base                     103.1 mW            103.1 mW
=============================================== =================== ===================

The table faces are the gcells within 4.3 um of the symbol-table columns
(x from 43.4 to 47.8 um and 81.4 to 85.9 um), read from the base's global
route usage (``5_route_usage.txt``). The ECO stage's incremental global
route writes no overflow figure of its own; its detailed route ended with
no violation. The ECO's added cells stay within the limit of 400, and no
start cell was moved, although the dense groups took free sites at the
table ports.

Hold at FF fell by about 2 ps on both levels, and setup at SS by 15 to 21
ps, since placement changed throughout. Both still pass. No hold delay
cell was taken out to pay for the pool. The speed grade has no pool, and
its final DEF, netlist and GDS came out equal to release 1.2's (``make
same-build SAME_BUILD_LEVELS=dcmp_900 SAME_BUILD_REFERENCE=`` the release
1.2 run's build folder, the GDS equal but for the dates).

Not checked here
----------------

The pool's use is shown only by the trial count. No metal change has been
mapped onto it yet; that is the metal stage of release 1.4.
