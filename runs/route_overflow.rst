Global-route overflow at the symbol-table pin faces
===================================================

The freeze layout (commit 6541b43) went into detailed routing with 20
gcells of global-route overflow, against the flow's rule of none. The
detailed router cleared them, but the rule stands, so we looked for the
cause.

Where it was
------------

A global route of the freeze layout's ``4_cts.odb`` in a scratch session,
with the gcell usage and capacity dumped per layer, put every overflowing
gcell at the west pin face of an ST0 macro (x = 47.3 to 50.2 um) or in the
channel between two table rows at its mouth (y = 46.7 um). The router's
final report had the overflow on M6 (19), M4 (2) and M2 (1)::

    M4              431860        149646           34.65%             1 /  0 /  2
    M6              396445        125919           31.76%             2 /  0 / 19
    [INFO GRT-9011] Tightest area (78.7, 39.9) (80.9, 42.2) um: 98% of what detailed routing can fill

Over the table columns the macros block M1 to M4, so M6 is the only
horizontal layer across their 33 um, and it stood at 8 or 9 of 9 tracks
per gcell there. All 139 signal pins of an ST0 are on its west face, and
the cells that drive and read them (the address registers, the write
data and the entry select) were packed right up to the 1.08 um halo. The
wires from those cells, and the ones that cross to ST1 and the back
channel, climbed to M6 in the first gcell over the macro edge, which
overflowed. ST1 faces the back channel, where the cells are sparser, and
had no overflow. A lower M5 to M7 adjustment (0.15 in place of 0.25) in
the same scratch session still left 6 gcells, so the router settings were
not the cause.

Fix
---

Global placement now runs with a band of 3.24 um beyond each ST0 halo held
at 50% density (``TABLE_FACE_BAND``, ``TABLE_FACE_DENSITY`` in
``flow/settings.mk``, applied in ``flow/place.tcl``). The bands are removed
before legalisation, because taps and end caps stand in them and the
placement check refuses fixed cells under a blockage. The first try, the
bands created with the macros at the floorplan, stopped there for that
reason, and so did a 2.16 um hard pin halo.

Results
-------

``make gds`` at 8 threads, commit 66d9675 (the same figures came from a
trial at 4 threads). A second trial with a 4.32 um band at 40% left 2
gcells and lost 31 ps of setup, so it was not taken.

============================== ================ ================
figure                         freeze (6541b43) bands (66d9675)
============================== ================ ================
global route overflow, gcells  20               0
router violations              0                0
setup slack at SS, func        +49.3 ps         +29.9 ps
hold slack at FF, func         +8.5 ps          +8.0 ps
hold slack at FF, shift        +8.5 ps          +7.6 ps
============================== ================ ================

The worst setup path moved to the expander of lane 1
(``g_lane[1].u_expander.read_pointer[1]`` to ``write_count[5]``), in the
back channel and away from the bands, so the 19 ps lost comes with the new
placement as a whole rather than with the table faces. The congestion
pictures before and after are ``runs/images/congestion_freeze.png`` and
``runs/images/congestion_face_bands.png``.
