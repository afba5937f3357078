ECO revision on the routed base
===============================

The ECO revision (``dcmp_eco``) is built as a script on the base's routed database. The
patched RTL (``make eco-rtl``) is synthesized with the base's script and settings into
``build/dcmp_eco/1_synth.v``. ``flow/eco_patch.py`` then compares every endpoint (register
input, clock-gate enable, macro input and output port) of that netlist with the same endpoint
of the base's final netlist, by simulating both on 2,048 random vectors whose leaf values are
keyed by register, port and macro pin names. It finds rectification points in the layout
netlist, rebuilds the few cones that are still wrong from the new netlist's gates, sweeps the
gates left without loads and simulates the patched netlist against the new one, endpoint by
endpoint. ``flow/eco.tcl`` applies that patch to ``build/dcmp/6_final.odb``, places the new
cells beside their neighbours with every other cell locked, joins new flops to the nearest
ungated ``clk`` leaf and to the nearest scan chain, repairs at SS and FF, reroutes the touched
nets incrementally, fills, and writes the final views and ``build/dcmp_eco/eco_counts.txt``.

The layout script has not run to its end on the current patch.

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

``make eco`` on the 4,049-cell patch read the base database and its SPEF, which gave the base's
figures again (SS setup +49.3 ps, FF hold +8.5 ps), applied the patch and legalised the new
cells. That run then stopped in the scan step, where the chain walk found no flop behind
``scan_in[0]``. It follows cells named ``BUF*`` from the port, and the path there passes other
cells (most likely the hold cells ``HB*`` that the base's repair put on the scan inputs), so the
walk must follow any single-input buffer function instead. It also showed these faults:

* Clearing fillers in a 2 um window around 4,049 cells removed 80,771 fillers, and 473 cells
  moved more than 12 rows (up to 34.7 um).
* The legaliser switched the parasitics to placement estimates (DPL-0062), so the repair that
  follows would not see the base's extracted wires.
* The decode loop's slack, read as the worst path between the pointer and bit registers, printed
  an unreadable figure (no path was found), so it is not yet measured.

Slack before and after
----------------------

========================= ================ ===========
figure                    base (SPEF read) after ECO
========================= ================ ===========
SS func setup WNS (ps)    49.3             not run
FF func hold WNS (ps)     8.5              not run
decode loop at SS (ps)    not measured     not run
========================= ================ ===========

What is open
------------

* The patch (370 cells created, 364 removed) must come well under 400 cells so that the layout
  repair has room. The masked pin moves at each lane's start are the next step.
* ``make eco`` has not been run to its end, so there is no ECO DEF, GDS, netlist or SPEF, no
  counts file and no equivalence run (``make equiv-eco``).
* ``signoff/dcmp_eco.toml`` passes ``signoff validate``. The runs with ``--only
  frozen,equiv,structure`` and ``--only slack,electrical,routing,drc`` have not been made.
