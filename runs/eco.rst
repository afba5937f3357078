ECO revision on the routed base
===============================

The ECO revision (``dcmp_eco``) is built as a script on the base's routed database. The
patched RTL (``make eco-rtl``) is synthesized with the base's script and settings into
``build/dcmp_eco/1_synth.v``. ``flow/eco_patch.py`` then compares every endpoint (register
input, clock-gate enable, macro input and output port) of that netlist with the same endpoint
of the base's final netlist, by simulating both on 2,048 random vectors whose leaf values are
keyed by register, port and macro pin names. It looks for layout nets where a leaf that the
changed cones gain enters the old logic (the net ANDed or ORed with that leaf), rebuilds the
cones that are still wrong from the new netlist's gates, reusing every layout net that computes
the same function, sweeps the gates left without loads and simulates the patched netlist
against the new one, endpoint by endpoint. ``flow/eco.tcl`` applies that patch to
``build/dcmp/6_final.odb``, places the new cells beside their neighbours with every other cell
locked, joins new flops to the nearest ungated ``clk`` leaf and to the nearest scan chain,
repairs at SS and FF, reroutes the touched nets incrementally, fills, and writes the final views
and ``build/dcmp_eco/eco_counts.txt``.

The patch for the real ECO is still ten times the allowed size. The layout script runs to its
end, so far on a small stand-in patch of our own (see *Layout stage* below).

Cone comparison
---------------

The first check of the comparison used the base's own synthesized netlist as the new one. All
14,297 endpoints matched the base's final netlist, so the scan swap, the layout's buffers and
resizes and the Liberty functions are read correctly.

Synthesis is repeatable (the base RTL at 4 threads gave a netlist equal byte for byte to the
base's, which was built at 8), but a local change still moves gates all over the flat netlist.

=============================================== ================= =================
figure                                          stand-in patch    ECO patch
=============================================== ================= =================
endpoints whose function changed                1,788             1,549
endpoints with other gates, same function       7,702             8,292
new and removed registers                       4, 0              4, 2
rectification points found                      45                1 (search cut at 300 s)
endpoints rebuilt from the new netlist          380               1,533
cells created                                   998               4,049
gates swept                                     559               not recorded
=============================================== ================= =================

The stand-in was a patch of our own, kept in the build folder, with one registered stall term
per lane in ``dcmp_table_port``. Its column comes from an earlier form of the search, which took
the new netlist's nets whose function, with the new registers held at one level, was that of a
layout net. The ECO column comes from ``make eco-patch ECO_SEARCH_SECONDS=300`` at commit
80431a6, on the patch of ``eco/`` as merged at 21b13c2.

Both changes reach about 1,500 endpoints, because the stall term enters each lane's advance
enable, which the window, bit, prefetch and count registers all read. Rebuilding those cones
from the new netlist costs thousands of cells, since the new netlist's gates near the registers
have no counterpart in the layout. The search for rectification points is the part that must
shrink this. It fixed 1,400 endpoints of the stand-in with 45 points, but it costs about 10 s a
step, and on the real ECO, where 101 leaves enter the changed cones (the loader changes too),
it found one point before its time ran out.

Layout stage
------------

``make eco`` runs ``flow/eco.tcl`` on ``build/dcmp/6_final.odb`` with the base's SPEF read for
each corner. It works in this order:

1. The patch is read by kind, so that nets exist before they are used and rewires are made
   before a removed flop's chain is closed. Every unchanged cell is LOCKED first. After the
   patch every touched net must have exactly one driver for its loads.
2. Each new cell goes to the mean place of the placed cells on its nets, onto the nearest run of
   free sites that holds it. Free sites are those under fillers and under removed cells, and only
   the fillers under a new cell are taken out. ``detailed_placement`` then runs with every
   other cell and every filler locked, as a check, and has moved nothing so far.
3. A new flop joins the nearest ``clk`` leaf that no clock gate feeds, and the scan chain after
   the nearest scan flop on such a leaf, whose scan enable net it also takes. A removed flop's
   chain successor moves to the removed flop's scan input net. The chains are then walked from
   ``scan_in`` through any single-input buffer or inverter (by its Liberty function), with the
   inversions counted, and written to ``build/dcmp_eco/scan_chains.txt``.
4. The base's SPEF is read again from copies without the touched nets, which keep placement
   estimates. Repair (``repair_design``, setup and hold, the base flow's margins) works on
   cells within two steps of a touched net, with every other cell and net dont_touch. It
   moves no placed cell, takes out no buffer and leaves the clock tree. Its cells go on free
   sites as in step 2.
5. The nets touched in the round lose their wires, ``global_route -end_incremental`` and
   ``detailed_route`` follow, and the stage fails if a net with pins is left without wire. The
   layout is extracted, and another round of steps 4 and 5 follows, on the ECO's own wires,
   while setup, hold or a slew, load or fanout limit fails (at most ``ECO_REPAIR_ROUNDS``).
6. Antennas are checked, the rows are filled, and the database, DEF, netlist, SPEF of each
   corner and the reports are written as in the base flow. ``make eco-gds`` merges the GDS.
   The counts go to ``build/dcmp_eco/eco_counts.txt``, and the stage fails if cells added and
   moved together exceed ``ECO_CELL_LIMIT``.

Stand-in patch
~~~~~~~~~~~~~~

Until the real patch is small, the stage runs on a patch that a short script in the build
folder writes in the format of ``flow/eco_patch.py``. In each lane it adds a ``loaded`` flop
fed by an AND2 of the table port's ``hold`` and ``look_valid0`` flops, and an OR2 of ST0's chip
enable with that flop, which is rewired into ``ce_in``. It also removes the loader's two
``own_lane`` flops, moves their functional loads to ``own`` and sweeps their two next-state
gates (``_073923_``, ``_073924_``). That is 12 cells, 4 of them flops, 2 flops removed and 2
gates swept. It is not the ECO's function and is not proved against anything: it only exercises
every kind of patch line beside the table ports and the loader.

``make eco ECO_PATCH_FILE=build/standin/small_patch.txt THREADS=4`` at commit a3a78ab then
gave these figures (``make eco-gds`` wrote the GDS, 256 cells). The run was repeated at
commits 5bcaad9 and 16a6e2d, and once with the stand-in's flops given as plain ``DFFHQNx1`` flops, which the
stage swaps to ``SDFHx1``. All four wrote the same DEF and netlist, byte for byte. The DEF
keeps the router's patches through the extraction inside the rounds (76,270 rectangles, against
76,242 in the base's final DEF).

============================= ============= ================= ============ ============
figure                        base          patched, placed   round 1      round 2
============================= ============= ================= ============ ============
SS func setup WNS (ps)        29.9          29.9              29.9         29.9
FF func hold WNS (ps)         8.0           2.1               5.2          5.2
SS shift setup WNS (ps)       4924.6                                       4924.6
FF shift hold WNS (ps)        7.6                                          5.2
decode loop at SS (ps)        97.6, 111.6,                                 97.6, 111.6,
                              78.2, 133.6                                  78.2, 133.6
slew limit misses             0                               1            0
============================= ============= ================= ============ ============

The decode loop figure is the worst path from each lane's ``pointer`` registers back to them,
lanes 0 to 3. The patched column is timed on the base's SPEF with estimates on the touched
nets, the round columns on the ECO's own extraction.

============================= =======
count                         value
============================= =======
cells added                   18 (12 of the patch, 6 of the repair)
cells removed                 4
cells resized                 0
cells moved                   0
nets rerouted                 224
fillers removed               79
router violations             0
antenna violations            0
============================= =======

The net count is of nets without wire before each detailed route. It is larger than the
patch needs, because hold repair removes the wires of 130 to 170 nets near the change whose pins
do not change, and the router then wires them again.

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

* The chain walk followed only ``BUF*`` cells. ``scan_in[1]`` reaches its first flop through an
  inverter pair (``rebuffer1192``, ``rebuffer1193``) and ``scan_out[0]`` is driven by a hold cell
  (``output616``, HB1xp67), so the walk now goes by the Liberty function.
* The legaliser switches every net to placement estimates. Reading the base's SPEF
  again put the old wires back on the touched nets too, whose pins they no longer reach, so those
  nets are now left out of the copies that are read.
* Clearing fillers in a 2 um window removed 80,771 of them for the 4,049-cell patch. Free runs
  took 79 for the stand-in.
* The first run joined lane 3's flag to the chain after ``g_lane[3].u_lane.b_granules[3]``, which
  sits behind the lane's clock gate, about 34 ps earlier than the flag's ungated leaf at FF.
  Hold at the flag's ``SI`` came out at -8.7 ps after the route. The chain neighbour is now taken
  from the ungated leaves as well.
* With a single repair on the base's wires, the hold cell ``hold10356`` that the repair put on
  lane 2's chip enable drove 324.7 ps into ``ce_in`` once routed (the limit is 320 ps). Sign-off
  read 336.7 ps there (``--only slack,electrical`` on the layout of commit f0ffcfe). The second round on the ECO's
  own wires resized and buffered it.
* The decode loop figure used to print an unreadable value. It is now read per lane from the
  path's slack.

The check that every touched net keeps one driver failed, as it must, on a first version of the
stand-in that left two inverters on the removed flops' outputs (``FAIL: net _002103_ has 1 loads
and 0 drivers after the patch``). The limit check failed on the stand-in with
``ECO_CELL_LIMIT=10`` (``FAIL: 18 cells added or moved, over the limit of 10``).

The 4,049-cell patch in ``build/dcmp_eco`` can't be applied to the current base: it names the
net ``_015962_``, which the base's final netlist does not contain, and the stage stops there
(``FAIL: no net _015962_``). It was made against an earlier base layout.

Sign-off of the stand-in layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs read the layout of commit a3a78ab, after ``signoff validate`` passed on
``signoff/dcmp_eco.toml``.

============================================================ ============================
run                                                          result
============================================================ ============================
``--only frozen,structure,placement,routing`` (eco_try)      PARTIAL, all four pass
``--only slack,electrical`` (eco_try2)                       PARTIAL, both pass
============================================================ ============================

::

  PASS  frozen       6 of 6 items passed, 195 s
          note: clock_tree: frozen.except allows 6 changes
          note: placement: frozen.except allows 4 changes
  PASS  routing      6 of 6 items passed, 492 s
  PASS  electrical   13 of 13 items passed, 678 s
  PASS  slack        42 of 42 items passed, 680 s
  figures: period_ns=1.25 setup_slack_ns=0.037761 hold_slack_ns=0.00428

Sign-off's frozen check counts 18 cells added, 4 removed, 0 resized, 0 moved and 100 nets
rerouted, and gives a cell area of 9,009.8 um2. The worst FF hold, 4.3 ps, is on the stand-in's
own path from lane 3's ``loaded`` flop to ST0's ``ce_in``. The goal on cells added and moved is
validated but was not evaluated, because the goals check also needs the testbench's figures.

On the layout of commit f0ffcfe, with one repair round, the same groups had failed as follows.
Structure found the two inverters that the first stand-in left undriven (``_053212_.A``,
``_053250_.A``), frozen placement found the two swept gates, which were not yet listed under
``except``, and electrical found ``hold10356/Y`` at 0.3367 ns against 0.32.

The scan shift simulation (``make check-scan_shift BUILD=build/dcmp_eco``) reads the stage's
chain table. Every chain shifts with no mismatch (chain 2 at 733 flops, chain 1 at 731), but the
run fails because the input buffer model stops on a read and a write of one word at one edge
during shift. The base netlist fails the same way, so this is not from the ECO.

Not run on the stand-in: equivalence (``make equiv-eco``), the four-state reset simulation and
the sign-off groups other than those above. The router can stop on an ECO at a pin without access
point, on nets that were not touched. That did not occur, so the stage has no retry for it.

What is open
------------

* The patch must come under 400 cells added or moved. The search should rank candidates once,
  keep its differences by lane, and also try old layout nets whose loads can take the new
  function of a net one level above.
* ``make eco`` has run to its end only on the stand-in. Once the small patch lands, the stage,
  ``make eco-gds``, ``make equiv-eco`` and the sign-off runs above must be made on it, and the
  swept gates that it removes must replace ``_073923_`` and ``_073924_`` under ``except`` in
  the ``[frozen]`` table of ``signoff/dcmp_eco.toml`` (the stage lists them in
  ``build/dcmp_eco/eco_joins.txt``).
* The scan shift simulation fails on the input buffer model's collision messages, on the base
  netlist as well as the ECO's.
