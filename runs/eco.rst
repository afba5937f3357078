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

The stage does not work yet: the patch for the real ECO is ten times the allowed size, and the
layout script has not run to its end.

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

* The patch must come under 400 cells added or moved. The search should rank candidates once,
  keep its differences by lane, and also try old layout nets whose loads can take the new
  function of a net one level above.
* ``make eco`` has not been run to its end, so there is no ECO DEF, GDS, netlist or SPEF, no
  counts file and no equivalence run (``make equiv-eco``).
* ``signoff/dcmp_eco.toml`` passes ``signoff validate``. The runs with ``--only
  frozen,equiv,structure`` and ``--only slack,electrical,routing,drc`` have not been made.
