ECO patch and the decode loop
=============================

In release 1.0 the ECO revision's worst setup path at sign-off was lane 2's
``u_table_port.active`` flop into ``u_lane.pointer[2]``, at +11.6 ps against
the base's +68.3 ps, and +0.1 ps in the flow's own view. The path reaches
the pointer registers through the active-half select of the table limits
and the canonical decoder, so it sits on the decode loop's cone.

Reading the path
----------------

``make timing-tables`` (``flow/timing_tables.tcl``) writes, for each lane,
the worst path at SS into the pointer registers and the worst path of the
loop itself (pointer to pointer), with every gate and net. On the 1.0
layouts of commit 2028f0f (flow view, SRAM margin included):

==== ======================= ======================= ======================= =======================
lane into pointer, base      into pointer, ECO       loop, base              loop, ECO
==== ======================= ======================= ======================= =======================
0    113.9 ps                16.3 ps                 144.8 ps                144.8 ps
1    132.6 ps                35.9 ps                 173.3 ps                173.3 ps
2    75.4 ps                 0.1 ps                  123.9 ps                122.8 ps
3    104.0 ps                36.8 ps                 130.9 ps                130.9 ps
==== ======================= ======================= ======================= =======================

The loop itself kept its slack, and no patch cell lies on the worst path
of any lane: every gate on it is the base's own. What changed is the load
on the ``active`` flop. In lane 2 the base's path starts::

    fanout  cap   slew  delay   time
         2  1.4   31.6   67.2  365.3 v g_lane[2].u_table_port.active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        12 13.6   30.3   37.8  403.2 v rebuffer4124/Y (BUFx5_ASAP7_75t_SL)

and the ECO's::

         5 10.5  110.6  113.3  413.5 v g_lane[2].u_table_port.active$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
         6 10.5  131.7   78.1  491.8 ^ _052268_/Y (INVx1_ASAP7_75t_SL)

The patch had connected three new cells to the flop's output net
(``_002731_``) and three to its inverter's (``_015964_``): two AND4 gates
of clock-gate enables in the table port (``eco_053822``, ``eco_053824``)
and the next-state gates of the ``bad`` flags (``eco_075158`` to
``eco_075161``). The patch rebuilt these cones from the new netlist, whose
gates read ``active`` straight from the flop. The flop's delay rose from 67 to 113 ps,
and the worst path moved onto the loaded inverter's branch. Lanes 0, 1 and
3 lost 67 to 98 ps in the same way, through their own ``active`` nets
(``_002721_``, ``_002726_``, ``_002736_``). Of the 254 base nets that the
patch read, 27 had less than 150 ps of setup slack.

Fix
---

The patch step now reads the base's net slack (``6_final_net_slack.tsv``,
written by the same script). Where a rebuilt cone reads a register or a
net of the base, it takes the copy of that signal with the most slack (a
layout buffer's output, say), and never a net under
``ECO_CRITICAL_SLACK`` = 150 ps, which lies above every lane's path into
its pointer registers (75 to 133 ps in 1.0). Where every copy is
critical, one ``BUFx2`` on the best copy takes all the patch's loads of
that signal (``flow/eco_patch.py``, ``flow/eco.mk``). Gate points and pin
moves are placed as before, on the net that they mend.

Result
------

The base was rebuilt from the clock tree with the SRAM hold margin
(``sram_hold.rst``), and the patch step and the layout stage ran on it at
commit 8dd1ef7 (8 threads). The patch step took 3 rounds (524
counterexample vectors, 1,203 s) and gave 92 points, as in 1.0. Twelve nets
under 150 ps got an isolation buffer, the ``active`` nets none, because a
copy with more slack was found for them. Every endpoint of the patched
netlist was compared exactly before layout, as before.

==== ======================= ======================= ======================= =======================
lane into pointer, base      into pointer, ECO       loop, base              loop, ECO
==== ======================= ======================= ======================= =======================
0    119.9 ps                119.1 ps                130.6 ps                130.6 ps
1    138.0 ps                137.9 ps                191.3 ps                191.3 ps
2    81.4 ps                 80.3 ps                 120.3 ps                120.2 ps
3    97.4 ps                 98.9 ps                 131.6 ps                131.6 ps
==== ======================= ======================= ======================= =======================

The ECO's paths into the pointer registers are now within 1.5 ps of the
base's, and lane 2's starts with the same two loads on ``active`` as the
base. The flow's worst setup slack of the ECO is +44.5 ps against the
base's +45.2 ps (it was +0.1 ps in 1.0).

=============================== ================= =================
ECO layout stage                1.0 (2028f0f)     1.1 (8dd1ef7)
=============================== ================= =================
patch points                    92                92
cells created by the patch      311               323
isolation buffers               none              12
cells added                     317               333
cells moved                     3                 1
cells removed                   266               266
cells resized                   14                2
nets rerouted                   723               692
flow setup at SS                +0.1 ps           +44.5 ps
flow hold at FF                 +5.6 ps           +7.4 ps
=============================== ================= =================

Cell counts
-----------

After that step the counts had not fallen: the isolation buffers added 12
cells, and the repair, with no paths left to mend near the change, resized
2 cells in place of 14. The points grouped as follows (``eco_cones.txt``):

=============================== ======== ======== ======== ========
first endpoint that a point      points,  cells,   points,  cells,
mends                            8dd1ef7  8dd1ef7  a1e0bc1  a1e0bc1
=============================== ======== ======== ======== ========
lanes' ``words_left``            28       150      7        37
loader registers                 15       48       15       48
clock-gate enables               24       46       19       27
other lane registers             13       29       22       36
table ports' ``bad`` flags       8        25       8        25
table ports' ``hold`` flags      4        14       4        12
=============================== ======== ======== ======== ========

Each ``words_left`` bit had been rebuilt from the new netlist at 3 to 9
cells, and the base gates that those cones replace were swept. In the
patched RTL both the decrement of ``words_left`` (``pop_word``) and its
reload at a segment switch (``switch_seg``) follow the lane's advance,
which now stops on ``hold``. Lane 2's words_left cone reads the stop term
``_022618_`` (no segment, a lane error or no credit), and a miter of the
seven bits against the new netlist, with ``_022618_`` ORed with ``hold``
and nothing else changed, proved all seven equal. The search had not
taken that gate. Its rule keeps only gates whose change stays inside the
differences of the endpoints below the net, and the stop term also reaches
endpoints that show no difference there; with that rule relaxed (below)
the search took it.

Gates now also go to the wide tier, which was kept for pin moves: up to 40
candidates of at most two cells that mend at least 8 endpoints are tried
first in each round, judged by re-simulation, and the exact comparison
still checks the whole patch (commit 16ca30e). The first four points are
now one gate a lane, lane 2's on ``_022618_`` (391 endpoints), and lanes 0
to 2 need no ``words_left`` point any more. Lane 3's gate went on the net
that it had taken in 1.0, and its seven ``words_left`` bits are still
rebuilt (37 cells).

That patch exposed a fault of the layout stage. Lane 1's new ``loaded``
flop joined the scan chain after ``g_lane[2].u_expander.read_pointer[1]``,
whose chain reaches the next flop through an inverter (``_056364_``) that
also drives logic. The stage moved the first pin of that path, so the
inverter read the new flop, and the flow's worst path ran from lane 1's
``loaded`` into lane 2's expander at +1.5 ps. That would have changed the
function; it was found by reading the path and was not run through the
equivalence proof. The stage now cuts the chain after the last buffer or
inverter that drives anything but the chain (commit a1e0bc1), and
``_056364_`` reads ``read_pointer[1]`` again.

The worst flow path was then a table half's clock-gate enable rebuilt by
the patch from cells of the smallest drive (``u_loader.abort_busy`` to lane
1's half 0 gate, +20.1 ps, with stages of up to 174 ps). The repair near
the change only mends negative slack, so it had left them. It now works to
``ECO_SETUP_MARGIN`` = 30 ps (commit a1e0bc1), and the flow's worst setup
of the ECO came to +45.7 ps against the base's +45.2 ps.

=============================== ============ ============ ============
ECO, working build, 8 or 4      1.0          8dd1ef7      a1e0bc1
threads                         (2028f0f)
=============================== ============ ============ ============
patch points                    92           92           75
cells created by the patch      311          323          197
isolation buffers               none         12           4
gates swept                     264          264          186
cells added                     317          333          207
cells moved                     3            1            0
cells removed                   266          266          188
cells resized                   14           2            2
nets rerouted                   723          692          425
flow setup at SS                +0.1 ps      +44.5 ps     +45.7 ps
flow hold at FF                 +5.6 ps      +7.4 ps      +7.3 ps
=============================== ============ ============ ============

The paths into the pointer registers of the a1e0bc1 layout are 120.4,
137.7, 80.0 and 97.8 ps, lanes 0 to 3, and the loop's own are the base's.
``make equiv-eco`` proved that netlist equal to the patched RTL (33 s).

What still limits the cell counts
---------------------------------

Of the 197 cells, the loader's registers take 48: they change with the
loader's request rule, which lost the ``own_lane`` term, and their cones
are rebuilt at 1 to 11 cells each (``beat``, ``step``, ``abort_lane``,
``base_index``). Lane 3's ``words_left`` takes 37, and the table ports'
``bad`` and ``hold`` flags 37, whose next state now reads the loaded flag.
The search has no kind of point that reaches a term folded into a
register's own gates other than rebuilding them, so these stay as they
are. The sign-off figures of release 1.1 are in
``release_1_1.rst``.
