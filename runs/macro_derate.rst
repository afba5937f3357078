Margin on the SRAMs' typical-only views, and the table columns' gaps
====================================================================

The final sign-off of commit 7188066 passed, but two things were left:
the base layout's cell area gave 51.47% of the L's free area, under the
utilization check's 51.5 to 52.5% band, and every path into or out of an
SRAM rested on the kit's one typical view with a 10% derate
(``constraints/dcmp.sdc``). These runs took the second as a design fault
and fixed it in the layout flow; the first moved with it. The outline did
not change.

The SRAM paths under the kit's own corner spread
------------------------------------------------

The kit's flops scale their clock-to-output delay from typical to the slow
corner by 1.42 to 1.45 (LVT) and 1.49 to 1.53 (RVT), and to the fast corner
by 0.75 (LVT) and 0.70 to 0.72 (RVT); figures are the first entry of each
table (smallest slew and load) of ``DFFHQNx1``, ``DFFHQNx2``, ``SDFHx1``
and ``DFFLQNx1``. The constraints' 10% is well inside that spread. The
final layout of 7188066 was timed again in a scratch session (its
``6_final.odb`` with its extracted parasitics) with the macros' late
delays and setup checks scaled by 1.47 and their early delays by 0.72,
which are the RVT ``DFFHQNx1`` ratios::

    g_lane[0].u_lane.kept_add[6]$_SDFF_PP0_/D  1177.75  1189.31  -11.56 (VIOLATED)
    g_lane[0].u_lane.kept_add[7]$_SDFF_PP0_/D  1177.77  1188.75  -10.98 (VIOLATED)
    g_lane[0].u_lane.kept_add[5]$_SDFF_PP0_/D  1186.08  1185.88    0.21 (MET)
    worst slack max -11.56
    tns max -22.54

Both paths start at lane 0's ST0 read data (``rd_out[40]``), which
sign-off showed at +50.2 ps. Against the constraints' 10%, the margin adds
0.37 x 218 ps = 81 ps to an SRAM's clock-to-output delay at SS, and six
SRAM-launched endpoints had less than 80 ps in that sign-off run.

Fix: every layout stage (placement, clock tree, routing, finishing and the
ECO) now replaces the constraints' 10% on the macros by
``MACRO_LATE_DERATE`` = 1.47 on late delays and setup checks and
``MACRO_EARLY_DERATE`` = 0.72 on early delays (``flow/macro_derate.tcl``),
so that repair closes those paths with the spread of the kit's flops.
Sign-off and the hand-off views keep the constraints' 10%.

Runs
----

Each trial is ``make gds`` of the base on 4 threads from the same
synthesis and floorplan, the flow as in the commit named; flow figures are
the routing stage's, with the margin (setup at SS, hold at FF, ``func``),
and utilization is ``scripts/utilization.py`` on ``6_final.def``.

=================================== ======== ======= ======== =========== =============================
trial                               setup ps hold ps overflow utilization where the overflow lay
=================================== ======== ======= ======== =========== =============================
7188066 (no margin)                 +29.9    +8.0    0        51.47%
A: margin only                      +33.8    +2.6    7        51.57%      ST1 east face at the mouth of
                                                                          the gap between rows 0 and 1;
                                                                          ST0 west edge of lane 1
B: A, face bands at ST1 too         +26.6    +6.3    4        51.71%      ST0 west edge of lane 1 (M6)
C: B, M6 over the tables at 0.10    +26.4    +6.9    197      not run     over both table columns
D: B, row gaps at 50% density       +21.4    +9.2    2        51.66%      ST0 west edge of lane 1
E: B, row gaps empty (7656d0e)      +49.8    +5.7    0        51.90%
=================================== ======== ======= ======== =========== =============================

Trial A: the margin made the SRAM-launched paths critical, and repair
sized and buffered them (cell area 9,168 um2 against 9,149). Global route
left 7 gcells over on M6, M4 and M2 (``GRT-0096``: 3 horizontal, 7 in
all). One group lay at ST1's east face where the gap between lane 0's and
lane 1's table rows opens into the back channel. ST1's 139 signal pins all
face east, as ST0's all face west, but only ST0 had a face band.

Trial B gave ST1 the same band (3.24 um at 50% beyond the halo). The
overflow at ST1 went; 4 gcells stayed over by one track each on M6 at
x = 47.3 to 48.5 um, y = 56.4 to 57.0 um, the first gcell over lane 1's
ST0 west edge. The nets there were read data of lane 1's ST0 and IB, and
mux nets between cells at x = 46 um in ST0's band and cells east of ST1
(x = 83 to 98 um), several of them driven from cells in the gap between
the table rows (x = 70 um, y = 48 to 49 um). Trial B's placement had
1,278 cells in the table columns outside the macros, in those gaps and in
the strips below and above the columns. There M2 and M4, the only horizontal layers
that can cross a table column below M6, are free of the macros'
obstructions, and cells standing there take them, so the crossing nets
climb to M6 at the table edge instead.

Trial C lowered the M6 reserve over the table columns with a region
adjustment. The router applied it on top of the layer adjustment (M6
resource 396,445 to 376,493), so 197 gcells went over; it was dropped.

Trials D and E kept the gaps between the table rows, across both columns
out to the halos, at part density and empty during global placement
(``TABLE_ROW_GAP_DENSITY``; the blockages go before legalisation with the
face bands). At 50% two gcells stayed over at the same edge; empty gaps
left none, with the router reporting no overflow on any layer::

    M6              396445        114249           28.82%             0 /  0 /  0
    Total          2868913        699549           24.38%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (17.1, 78.7) (19.4, 80.9) um: 99% of what detailed routing can fill

Trial E at 8 threads gave the same figures as at 4 (cell area 9,225.4 um2,
57,902 cells, 51.90%). Its congestion map is
``runs/images/congestion_row_gaps.png``. The record of the sign-off run of
these commits is ``runs/final_signoff.rst``.
