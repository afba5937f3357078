ECO revision on the routed base
===============================

The ECO revision (``dcmp_eco``) is built as a script on the base's routed database. The
patched RTL (``make eco-rtl``) is synthesized with the base's script and settings into
``build/dcmp_eco/1_synth.v``. ``flow/eco_patch.py`` then compares every endpoint (register
input, clock-gate enable, macro input and output port) of that netlist with the same endpoint
of the base's final netlist, by simulating both on random vectors (16,384 now) whose leaf values are
keyed by register, port and macro pin names. It finds rectification points in the layout
netlist, rebuilds the few cones that are still wrong from the new netlist's gates, sweeps the
gates left without loads and simulates the patched netlist against the new one, endpoint by
endpoint. ``flow/eco.tcl`` applies that patch to ``build/dcmp/6_final.odb``, places the new
cells beside their neighbours with every other cell locked, joins new flops to the nearest
ungated ``clk`` leaf and to the nearest scan chain, repairs at SS and FF, reroutes the touched
nets incrementally, fills, and writes the final views and ``build/dcmp_eco/eco_counts.txt``.

The sections below keep the runs in order. The first patches kept within the cell limit
but were not functionally right (*Real patch*); the exact comparison (*Exact comparison*)
made every endpoint equal before layout, and the runs of *Final run* and *On the new base*
gave SIGNOFF PASS.

Cone comparison
---------------

The first check of the comparison used the base's own synthesized netlist as the new one. All
14,297 endpoints matched the base's final netlist, so the scan swap, the layout's buffers and
resizes and the Liberty functions are read correctly.

Almost every changed endpoint changes for one reason. In the base the table port's stall term
was the constant 0 and synthesis folded it out, while in the ECO each lane's ``advance`` gains
``~hold``, and every register loaded under ``advance`` (window, bits, pointer, prefetch, counts
and the clock-gate enables behind them) changes with it. Rebuilding those cones from the new
netlist cost thousands of cells, because the new netlist's gates near the registers have no
counterpart in the layout. The search now looks for the few nets where the change enters.

For a changed endpoint ``e`` the difference ``D(e)`` is the bitwise XOR of its new and old
signatures. A layout net ``n`` below ``e`` can mend it only if the change of ``n`` covers
``D(e)``, which is one AND of two Python integers. Three kinds of candidate are ranked by the
number of wrong endpoints whose difference they cover:

================ ============================================================ =============
kind             new function of the net                                      cells
================ ============================================================ =============
gate             ``n & ~s`` or ``n | s``, with ``s`` a flop that the          1, or 2 with
                 endpoint's new cone reads and the old one did not (each       an inverter
                 lane's ``hold`` and ``loaded``)
pin move         one input of the gate that drives ``n`` moves to such a      0, or 1 for
                 flop, its complement or a tie                                an inverter
                 (``ld_grant`` reads ``~loaded`` in place of ``lane_idle``)   or tie
new-netlist net  a net of the new netlist that agrees with ``n`` wherever     the cells of
                 the endpoints below ``n`` do not differ                      its cone
================ ============================================================ =============

A gate or pin move counts for an endpoint only if that endpoint's new cone reads the flop,
and its change must lie inside the differences of the endpoints below the net. Without these
two rules the first run gated lane 0 with lane 3's ``loaded`` flop, which matched on the few
vectors where that endpoint differs. Each of the best 400 candidates is tried in turn by
re-simulating the forward cone of the net, event by event in level order. A candidate is kept
if it mends at least one endpoint, breaks none and takes no other endpoint further from the
new netlist. The cone of a new-netlist net is built without the nets below the point, which
would close a loop. The two ``own_lane`` flops are removed before the search, so that every
gate left reading them shows as wrong, and the scan chain is closed over them as the layout
step does.

The run below is ``make equiv-eco-patch THREADS=4`` at commit b22b3e1, on the base layout with
the symbol-table face bands. The patch step took 7 minutes, of which the search took 418 s
(127 rounds). Its report is ``build/dcmp_eco/eco_cones.txt``::

    changed_endpoints 1549 (gate 347, macro 80, register 1122)
    rectification_points 127
    search_seconds 418
    rebuilt_endpoints 15
    cells_created 370
    pins_rewired 325
    cells_swept 362
    point _014813_ or ~_002739_, 1 cells, 345 endpoints, first gate:clockgate$_831:ENA
    point net3063 and not ~_002734_, 1 cells, 158 endpoints, first gate:clockgate$_752:ENA
    point _017177_ and not ~_002724_, 1 cells, 186 endpoints, first register:g_lane[0].u_lane.bits[0][10]$_DFFE_PP_:D
    point _022416_ or ~_002729_, 1 cells, 143 endpoints, first gate:clockgate$_673:ENA

The first four points gate the advance enable of lanes 3, 2, 0 and 1 with that lane's
``hold``, at one cell each, and mend 832 endpoints. ``_014813_`` and ``_022416_`` are the
advance nets that the RTL trace had found in the routed base of before the face bands. The
1,626 wrong endpoints (1,549 changed and 77 that read an ``own_lane`` flop) fall into these
groups, by the lane of the first endpoint that each point mends:

============ ====== ===== =========
group        points cells endpoints
============ ====== ===== =========
lane 0       19     62    304
lane 1       16     39    90
lane 2       17     43    91
lane 3       39     94    90
loader       19     65    44
clock gates  17     45    992
============ ====== ===== =========

By kind, 5 gates mended 871 endpoints with 5 cells, 10 pin moves mended 118 with one tie cell,
and 112 new-netlist nets mended 622 with 342 cells. The last 15 endpoints (clock-gate enables,
among them the table halves' gates) were rebuilt from the new netlist.

==================================== ======================== ==========================
figure                               cone rebuild (80431a6)   rectification (b22b3e1)
==================================== ======================== ==========================
endpoints whose function changed     1,549                    1,549
rectification points                 1 (search cut at 300 s)  127
endpoints rebuilt from the new       1,533                    15
netlist
cells created, new flops included    4,049                    370
pins rewired                         1,534                    325
cells removed (swept gates, flops)   3,526 and 2              362 and 2
time of the patch step               over 300 s of search     7 minutes, 418 s of search
==================================== ======================== ==========================

The rebuild column was made on the routed base of before the face bands, so its figures are
not of the same layout netlist. Every endpoint of the patched netlist matches the new netlist
on the 2,048 vectors. The patched netlist is written to ``build/dcmp_eco/eco_patched.v``, with
each new flop on the clock leaf, scan enable and scan input of a flop of its own module, and
``make equiv-eco-patch`` proves it against the patched RTL with scan held off, as the base's
proof is run.

That proof did not decide, so it counts as a failure. From ``build/equiv_eco_patch/summary.txt``::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
    at 1127 s; no-proof no relation between the registers was found
    exit 2, wall 1131 s, job build/equiv_eco_patch/job.yaml

Its diagnosis lists 4,317 registers without a partner and no trace in which the designs part.
So many unpaired registers point at the pairing (the hints come from the ECO's synthesis, the
register names from the base layout) rather than at the patch, but that has not been checked,
and neither has the base's own proof on this layout for comparison.

The patch is under the 400-cell limit but not under the 200 cells that leave room for the
layout repair's buffers. The tail of the search is the weak part: 90 of the 127 points mend
one endpoint each at one to thirteen cells (``words_left``, ``share_bytes``, ``format`` and the
table ports' ``bad`` flops), which is a cone copy in all but name. Those registers change
through the lane's start, which in the ECO reads ``loaded`` where the base read ``hold``. The
pin move that makes this change at lane 0's start gate (``_063552_/B`` to ``loaded``, one
inverter) mends 60 endpoints and breaks none, but its change reaches past the differences below
it (the rest is masked further down), so the rule for pin moves drops it. Admitting such moves
by cover alone filled the 400 trials with failures and gave a worse patch (2,184 cells after
four points). Trying the masked pin moves as a second tier, after the candidates that pass the
rule, should take the four starts and most of the tail. The random vectors are also sparse for
deep enables, many differences are one to three vectors wide, so a point can match by chance
and only the formal proof settles it.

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

Real patch
----------

The real patch went through the stage and sign-off four times. Each row is one patch: its
search, the stage at 8 threads, and ``signoff run --only equiv`` (or the whole sign-off).

============================================ ====== ===== ========= ========= ===============
patch                                        added  moved setup SS  hold FF   registers wrong
============================================ ====== ===== ========= ========= ===============
2,048 vectors, first stage (repair on the    472    0     -5.5 ps   +8.0 ps   not run
placement estimates)
2,048 vectors, route first, footprint swaps  334    9     +0.4 ps   +8.0 ps   1,119 (one enable
(commit 722bd10 to 6ce0e0c)                                                    tied to 0)
same, no tie moves (6ce0e0c, the final run)  332    12    +14.2 ps  +7.0 ps   1,119
16,384 vectors                               393    0     -25.9 ps  +8.0 ps   401
16,384 vectors, pin moves only on hold       350    19    -2.4 ps   +8.0 ps   214
inputs (8e15429)
============================================ ====== ===== ========= ========= ===============

Setup and hold above are the flow's, except the final run's, which are sign-off's. The first
stage repaired on the placement estimates of the touched nets, in which a base net with one
new load (the core reset's buffer tree) read 796 fF, so repair added 102 cells for paths that
were not there. The stage now routes before its first repair, lets setup repair swap any cell
within its footprint (a new load on a base net slowed the table port's ``active`` path by
40 ps), and pads no hold endpoint that already meets the margin.

The search judges each point on random vectors, and that is where it fails. A condition that
needs many inputs at once is almost never met by a random vector, so a point can match the new
netlist on every vector and still be wrong:

* A table half's clock-gate enable was rarely high, so the search tied one of its inputs to 0;
  the tie matched every vector and cut the half's length flops off. Ties are no longer tried.
* At 2,048 vectors, 526 changed endpoints read as unchanged. At 16,384 the proof found 401
  wrong registers instead of 1,119.
* A pin move at lane 1's advance gate replaced an input whose term a random vector almost
  never needs. Pin moves are now allowed only on inputs that carry a table port's ``hold``,
  which is the one signal whose role the change alters, and 214 registers were left wrong,
  in lane 2's expander and two loader flops, far from the change.

The next step is to prove each point before it is taken (a SAT check of the net's new function
against the new netlist's over their common leaves), or to reject any point whose fan-out
reaches an endpoint that the change leaves as it was. A try of the second was stopped unfinished
because its search had not converged within the time of this run.

The frozen check of the final run also failed: the ``except`` list of
``signoff/dcmp_eco.toml`` names the removed loader flops but not the 332 gates that the patch
sweeps (the stage lists them in ``build/dcmp_eco/eco_joins.txt``), and resized cells were set
to the row's orientation. Commit 8e15429 keeps their orientation; the list of swept gates
changes with every patch and is not yet written into the configuration.

Exact comparison
----------------

The search's points are still found on simulation signatures, but no patch is taken on them
alone any more. ``flow/eco_sat.py`` compares two netlists endpoint by endpoint with a SAT
miter (the ``pycosat`` package, ``requirements.txt``). Every gate becomes clauses from an
irredundant cover of its Liberty function and of its complement. Register outputs, ports and
macro outputs are variables shared by name, and ``scan_en`` and ``test_mode`` are held at 0
as sign-off holds them. Gates are hashed by function and input literals (like pins sorted), and
a gate whose signature matches an earlier net is merged with it once a miter of the two proves
them equal, first within 12 gates of cone, then in the whole cone (SAT sweeping). An endpoint
is equal when its miter has no model. A model is a counterexample, and up to 15 more are drawn
for it with a random half of its leaves fixed at random values. A miter that runs out of its
budget is undecided, and the step fails on it. The cones are shared out over ``THREADS``
forked workers, in runs of neighbouring endpoint names.

``flow/eco_patch.py`` uses the comparison twice. Before the search, the unpatched layout is
compared with the new netlist on every endpoint whose random values agree, and each that
differs gives a vector, which is appended to the random vectors as its last bit. After the
search and the rebuild of the endpoints that are left, every endpoint of the patched layout
is compared. Each difference sends its counterexamples back, and the search starts again from
the unpatched layout, at most ``ECO_EXACT_ROUNDS`` (8) times. The patch is written only when
every endpoint is proved equal.

Two runs of the comparison alone show what it decides. The base's final netlist against the
base's own synthesized netlist gave all 14,297 endpoints equal, with none undecided, in 143 s
on one core. The unpatched layout against the ECO's netlist, at 4,096 vectors, found 484
endpoints that differ although all 4,096 random vectors agree on them, which is the failure
on a bad input; the random vectors had told 1,674 others apart.

Runs of ``flow/eco_patch.py`` at 4,096 vectors, on the base layout of commit 6ce0e0c (the same
layout as the final run's), were as follows. The first ran before the counterexamples were
sampled, with one each.

================================= ====== ========= =========== ======== ============ =======
run                               rounds vectors   endpoints   points   cells        time
                                         added     differing                         (s)
                                                   by round
================================= ====== ========= =========== ======== ============ =======
one counterexample an endpoint    5      497       9, 2, 1,    101      367          1,595
(jobs 10)                                          1, 0
16 an endpoint (jobs 8)           2      500       484, 0      101      367          644
16, in endpoint order (commit     2      499       484, 0      101      367          718
300f3b5, jobs 8)
================================= ====== ========= =========== ======== ============ =======

The first round of each also counts the 484 of the unpatched layout. In the one-vector run the
rounds after the first mended ``words_left`` of lanes 1 and 2 and the loader's ``over`` and
``sum_bad``, the registers that sign-off had found wrong. The patch of the last row has 101
points and rebuilds 4 endpoints: 367 cells created (4 of them flops), 267 pins rewired and 317
gates swept. The first 12 points are the lanes' advance gates and starts, as before.

The stage then placed and routed that patch (``make eco-gds``, 8 threads):

============================= ================== ======================
figure                        flow (last round)  sign-off (eco_sat run)
============================= ================== ======================
SS func setup WNS (ps)        +3.1               +19.4
FF func hold WNS (ps)         +8.0               +7.0
SS shift setup WNS (ps)       +4,924.7
FF shift hold WNS (ps)        +7.6
decode loop at SS (ps)        97.7, 111.6,
                              78.6, 133.7
cells added, moved            369, 0             369 (eco_cells_changed)
cells removed, resized        319, 15
nets rerouted                 860
repair                        2 rounds, 2 cells
                              added, 18 resized
============================= ================== ======================

The flow's worst setup path runs from lane 2's ``u_table_port.active`` flop into the lane's
``bits`` registers through the new advance gate. The decode loop figures are the worst path
from each lane's ``pointer`` registers back to them, lanes 0 to 3, as before the ECO.

``signoff run signoff/dcmp_eco.toml -j 12`` on the patch of the middle row (run eco_sat, not
recorded) passed equiv, rtl, gatesim, power, ir and frozen, each reported as failing only
because a pending row still stood for it, and every other check but record (no --record).
The six ECO rows were then taken out of ``signoff/pending``.

The frozen check's ``except`` list now holds the start cells that the stage removed or moved,
written from the stage's log (``gone`` and ``moved`` lines of ``eco_joins.txt``) by ``make
eco-except``, and ``make signoff`` checks it with ``flow/frozen_except.py --check``. The check
failed on the list of the previous patch, as it must (``FAIL: signoff/dcmp_eco.toml lists 0
changed start cells, the stage logged 338``).

Final run
---------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7188066
(``release_signoff.rst``) built the ECO with the patch step as above (2
rounds, 499 counterexample vectors, 689 s, 101 points, 367 cells
created) and gave SIGNOFF PASS for ``dcmp_eco``: 369 cells added, 0 moved,
319 removed, 15 resized, setup +19.5 ps at SS, hold +7.0 ps at FF, and
equiv, rtl, gatesim, power, ir and frozen all passing.

Three runs of the patch step at that commit (the final run, and two in the
working build) gave three patches of the same size and the same 317 swept
gates, differing in which of equally cheap new-netlist nets a point takes,
because sets of net names iterate in Python's per-process hash order.
Commit e17fc07 fixes the hash seed (``ECO_HASH_SEED``); two runs with it
gave the same patch, byte for byte. Its layout stage gave 369 added, 319
removed, 0 moved and +3.1 ps flow setup at SS. Its sign-off run passed
frozen and design and was then killed when the machine ran out of memory
(three sign-off runs and CI at once), so it is not signed off.

``signoff run signoff/dcmp_eco.toml --release`` on the final run's ECO
layout (commit 7188066) gave ``SIGNOFF PASS dcmp_eco: 30 passed``.

Seed-0 patch
------------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 65589da,
which builds the seed-0 patch, gave ``SIGNOFF PASS dcmp_eco: 29 passed``
(the lock check among them): the same 369 added, 0 moved, 319 removed and
15 resized as the layout stage's run in the working build, setup +19.4 ps
at SS, hold +7.0 ps at FF, ``eco_cells_changed`` 369. Its base passed too
(``SIGNOFF PASS dcmp: 28 passed``), with the utilization miss as before.
That run was not recorded in ``runs/signoff.csv``, since the base changed
next.

On the new base
---------------

The base layout changed with the margin on the SRAMs' views and the
table-column placement (``runs/macro_derate.rst``), so the ECO was built
again on it. The layout stage now times with the same margin. In the
working build at 8 threads (commit 7656d0e's flow), the patch step took
3 rounds (524 counterexample vectors, 1,397 s): 484 endpoints of the
unpatched layout differ where the random vectors agree, as before, then
20, 9 and 0 after each round. The patch has 92 points and 311 new cells;
the layout stage added 317 cells, moved 3, removed 266 and resized 14, and
rerouted 723 nets, with flow setup +0.1 ps at SS with the margin (lane 2's
``table_port.active`` into ``u_lane.pointer[2]``) and hold +5.6 ps at FF.
``make eco-except`` wrote the 267 removed or moved start cells into
``signoff/dcmp_eco.toml`` (commit 2028f0f). The sign-off run of that
commit is ``runs/final_signoff.rst``.

Equivalence of the ECO netlist
------------------------------

``make equiv-eco`` proves the ECO's final netlist, with the scan outputs
taken off, against a reference written from the patched RTL, with the same
job as the base's proof (``scan_en`` and ``test_mode`` held at 0, both
clocks, eight reset cycles) and the hints of the ECO's own synthesis. On
the build of commit 2028f0f it passed at 4 threads in 41 s, inside its
1,200 s budget, and the patched netlist before layout (``make
equiv-eco-patch``) passed in 38 s. The hints fit because the final netlist
keeps the ECO synthesis' register names: all 11,118 flops and 1,127 clock
gates match by name. The patch names its four ``loaded`` flops as
synthesis does, and the two ``own_lane`` flops are gone from both.

The earlier run that gave no answer, with 4,317 registers without a
partner, was on the patch of commit b22b3e1, which had been checked on
random vectors only, and patches made that way left 214 to 1,119 registers
wrong in sign-off's proof (*Real patch*). The same job on the unpatched
base netlist, which does differ from the patched RTL, ends the same way
(exit 2 after 1,074 s, 4,321 registers without a partner, no trace), so
that message is how the equivalence tool reports a deep functional
difference here, not a naming problem. The b22b3e1 patch is no longer in
the build and was not run again.

``make equiv-eco-bad`` runs the same job on a copy of the netlist with the
buffer on ``m_axis_tvalid`` (a hold buffer in the ECO netlist) turned into
an inverter, and must find it unequal. The proof is run as ``make equiv-eco
EQUIV_THREADS=4``, because ``THREADS`` is part of the patch step's key and
changing it redoes the patch and the layout stage (commits a008686 and
366cd97).

============================================= ============ ====== =========
run                                           verdict      exit   wall (s)
============================================= ============ ====== =========
equiv-eco, 2028f0f layout                     equivalent   0      41
equiv-eco-patch, 2028f0f layout               equivalent   0      38
equiv-eco-bad, 2028f0f layout                 unequal      1      79
unpatched base netlist against patched RTL    no answer    2      1,074
equiv-eco, working build of 8dd1ef7           equivalent   0      37
equiv-eco-bad, working build of 8dd1ef7       unequal      1      68
equiv-eco, release 1.1 layout (a1e0bc1)       equivalent   0      41
equiv-eco-bad, release 1.1 layout (a1e0bc1)   unequal      1      82
============================================= ============ ====== =========

Release 1.1
-----------

The patch step now keeps new loads off the base's critical nets, which in
1.0 had cost the paths from each table port's ``active`` flop into the
pointer registers 67 to 98 ps (``eco_loop.rst``), and the layout stages
scale the SRAMs' hold checks (``sram_hold.rst``). The release figures are
in ``release_1_1.rst``: 75 points, 197 new cells, 207 cells added and none
moved, setup +63.2 ps at SS, and ``make equiv-eco`` passing.

What is open
------------

* Some cones are still rebuilt bit by bit in 1.1 (207 added, 0 moved,
  188 removed): the loader's registers, lane 3's ``words_left`` and the
  table ports' ``bad`` and ``hold`` flags (``eco_loop.rst``).
* ``make signoff`` does not run ``make equiv-eco``; it was run by hand on
  the release layout.

Earlier list
~~~~~~~~~~~~


* The patch must be proved point by point, so that sign-off's ``equiv`` and ``rtl`` checks pass
  and the testbench passes on the ECO netlist (``gatesim``, and with it ``power`` and ``ir``).
* ``signoff/dcmp_eco.toml`` must list the swept gates under ``[frozen] except``, written from
  the stage's own list.
* The own utilization check misses as on the base (51.47%). The other own checks pass on the
  final run's ECO layout (scan shift, four-state reset of the ECO RTL, SLVT share, clock tree);
  on the layout with the tied enable the clock-tree check had stopped at a table flop with no
  propagated clock.
* ``make equiv-eco`` (the team's equivalence tool on the ECO netlist) gave no answer within
  its budget, with 4,317 registers unpaired.
