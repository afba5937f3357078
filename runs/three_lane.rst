Three-lane derivative: first pass, outline and closure
======================================================

``dcmp_l3`` is the metal revision's RTL at ``LANES`` = 3, taken through the
whole flow at 800 MHz in a slot of its own (``make l3-gds``, settings in
``flow/three_lane.mk``, 8 threads). This record covers its synthesis, the
floorplan widths, the first full pass, the side ``S`` and the layout that
was signed off.

Synthesis and the lane check
----------------------------

Synthesis at three lanes (commit 336c47d, 24 s) gave 38,014 cells, 9,063
flops, 918 clock gates and 15 macros, with 7.2% LVT and 3.6% SLVT
(``runs/trial_synthesis.rst``). The lane check after synthesis passed::

  pass macros 15, 15 wanted for 3 lanes
  pass RTL default LANES = 3 in build/dcmp_l3/rtl/dcmp.sv, level LANES = 3
  lane_check: PASS

and ``make l3-lane-check-bad`` refused the base's four-lane netlist and
RTL (``FAIL macros 20, 15 wanted for 3 lanes``).

First placement
---------------

At ``S`` = 169.02 um the released floorplan stage stops: the back channel
would be 3 um and an output-buffer pair 42.08 um against a half arm of
41.58 um. With the level's widths (``doc/plan.rst``, three-lane floorplan)
the stage placed the 15 macros and reported::

  decode channel 31.32 um, back channel 9.85 um

The first placement (``make l3-place``, 32 s) met the budget in every
region (``build/dcmp_l3/3_place_density.txt``):

=================== ============ ========== ========= ======== ==============
region              x (um)       free um2   cells um2 density  base, placed
=================== ============ ========== ========= ======== ==============
decode channel      9.71-40.99   5,286.3    2,862.0   54.1%    54.5%
table column        40.99-74.66  1,478.5    463.5     31.4%    7.4%
back channel        74.66-84.51  1,664.5    691.4     41.5%    46.3%
output section      84.51-169.02 4,975.0    2,569.3   51.6%    51.0%
=================== ============ ========== ========= ======== ==============

The table column's pockets now hold 463 um2 of cells, against 61 um2 at
four lanes, where the gaps were kept empty. The APB block's 522 cells went
to the pocket under the north edge (x = 43 to 81 um, y = 156 to 166 um
for the 10th to 90th percentile), next to its pins. Setup slack at SS was
+62.3 ps in the flow's view (the base: +63.4 ps), hold +21.8 ps.

``doc/images/dcmp_l3_place.png`` (``make l3-images``) shows the macros
and pins of that placement, and ``doc/images/dcmp_l3_layout.png`` the
routed layout.

The pins keep the released order on the same edges and layers
(``doc/pin_order_l3.csv`` against ``doc/pin_order.csv``, checked by
``make l3-ci-pins``):

========== ===== ===================== ======================================
edge       pins  spacing, mean (least) layers
========== ===== ===================== ======================================
west       261   0.632 um (0.576)      M6
east       259   0.311 um (0.260)      M4 and M6 in turn, 0.576 um on one layer
north      118   0.682 um (0.628)      M5 and M7 in turn
========== ===== ===================== ======================================

First full pass and the outline
-------------------------------

The first pass went through scan (16 chains), the clock tree, routing,
fill and GDS in 1 min 54 s (commit 336c47d):

================================ ========== ========== ==========
figure, flow's view              tree       route      final
================================ ========== ========== ==========
setup, func, SS                  +32.5 ps   +31.3 ps   +31.3 ps
hold, func, FF                   +6.2 ps    +5.5 ps    +5.5 ps
global-route overflow, gcells               0
router violations                           0
================================ ========== ========== ==========

The routed standard cells (taps and buffers in, fill out) took 7,389.2 um2,
52.03% of the free area. ``make l3-outline-side`` gives the side from that
area::

  side_candidate_um        169.02  utilization 52.03%
  side_candidate_um        169.56  utilization 51.53%
  side_wanted_um           169.05  (cells at 52% of the free area)
  side_um                  169.02

so ``S`` stays at 169.02 um. The bounding box is 28,567.8 um2, the L
21,425.8 um2, and its free area 14,202.8 um2. ``signoff/dcmp_l3.toml``
holds ``die_area_um2`` at 28,568 um2 until the specification's limits
take it.

``signoff run signoff/dcmp_l3.toml`` on that pass (``dcmp_l3_first``,
-j 7, 2,026 s) passed 26 checks, the layout's all among them: setup
+40.7 ps at SS, hold +5.7 ps at FF, clock skew 26.2 ps, latency 260.6 ps,
IR drop 1.23%, power 77.9 mW, DRC and LVS clean. It failed three:

* ``coverage`` and ``gatesim``: the testbench was being moved to three-lane
  cases during the run, so coverage found the ``lanes3_basic`` case gone, and
  the gate-level run of the metal revision's tests expected the four-lane
  serial gap of 348 cycles where three lanes give 263.
* ``record``: ``runs/signoff.csv`` had no row for the level yet.

Clock trunks
------------

On the metal revision, wires beside held trunks raised the skew by 4 ps
(``runs/clock_coupling.rst``). We tried a double-spacing rule on every
clock net of the derivative (``clock_tree_synthesis -apply_ndr full``,
``CTS_APPLY_NDR``), in a scratch build; ``-apply_ndr half`` gave a tree
byte-equal to the default one, whose rule covers 37 root nets. With the
rule on 1,107 nets, sign-off's clocks, slack and electrical checks
(``l3_ndr_trial``) read:

============================= ============ ================
figure, sign-off              root nets    every clock net
============================= ============ ================
setup, func, SS               +40.7 ps     +41.0 ps
hold, func, FF                +5.7 ps      +5.6 ps
clock skew                    26.2 ps      26.1 ps
clock latency, SS             260.6 ps     260.2 ps
port register skew, SS        12.9 ps      9.6 ps
global-route overflow, gcells 0            1
router violations             0            0
============================= ============ ================

The rule costs nothing that sign-off measures and keeps later wires, of an
ECO or a metal change, off the trunks, so the level takes it (commit
d90d528). The base's tree, built with the option unset, is byte-equal to
the released one.

Spare cells
-----------

The level carries 19 uniform clusters (266 spares with their ties, 28.5 um2)
and no dense groups. The pin-access trial (``make spare-access``) gives
each signal pin of each spare gate a net of its own to a spare of its kind
in the nearest other group and routes those nets with every other net held:

========================= ============ ========== ===========================
layout                    spare gates  trial nets not reached
========================= ============ ========== ===========================
``dcmp_eco`` (release)    654          1,033      ``spare_apb_g0_ao22_1``
``dcmp`` (release)        654          1,033      ``spare_apb_g0_ao22_1``
``dcmp_l3``, first pass   209          314        none
``dcmp_l3``, signed off   209          314        ``spare_u15_nand2_0``
========================= ============ ========== ===========================

On the ECO layout the trial left three end-of-line violations on M2 at
``spare_apb_g0_ao22_1``, the spare that the metal stage could not route to
in release 1.4, and none elsewhere. On the signed-off derivative three
end-of-line violations on M2 stay at ``spare_u15_nand2_0`` (x = 13.77 um,
y = 133.65 um), between its B and Y nets, after four router calls, so a
metal change on this level must avoid that spare. The first pass, without
the clock rule, had none.

Team's equivalence proof
------------------------

The team's equivalence tool builds its reference from the derivative's
RTL at ``LANES`` = 3 (``make l3-equiv``, the level's ``LANES`` passed to the
reference build, the level's synthesis hints). It gave no answer in four
attempts, each on 4 threads. The second let registers that no reset sets
take any value after the reset, a weaker claim. The tool's own lines are
in ``tools/logs/equiv_l3.txt``.

======================================== ========== ==============================
netlist, setting                         wall       result
======================================== ========== ==============================
placed, 1,200 s budget                   1,059 s    no answer, budget used up
placed, free registers after reset       1,046 s    no answer, budget used up
placed, 3,000 s budget                   2,473 s    no answer, budget used up
final, 1,200 s budget                    1,116 s    no answer, budget used up
======================================== ========== ==============================

Every attempt reported 3,352 registers without a partner, among them
the egress queue's 65-bit entries (``u_egress.queue``) and lane 0's
``desc_granules``, whose netlist flops carry the same names bit by bit,
and no relation between the registers was found. Why they stay unpaired
at three lanes was not traced. Sign-off's own ``equiv`` and ``rtl`` checks
pass on the level, so the proof stands in ``signoff/pending``
(``equiv_l3``) as a miss of the project's own check, and ``make signoff``
does not run it.

Sign-off in a clean clone
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
d90d528 on the machine's 15 cores, with the specification's limits beside
the clone, and ended with status 0 after 8,948 s (149.1 minutes). The
team's equivalence tool ran beside it on 4 threads for about an hour (the
attempts above), which slowed the first sign-off runs. Its summary lines::

  SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  scan_shift: PASS 16 chains, 9078 of 9078 scan flops traced, clk chains 596 to 596 flops, ...
  xprop_reset: PASS both resets 80.0 ns from an all-X start, 6 control outputs watched ...
  utilization: PASS 52.03% of the free area (7389.2 of 14202.8 um2), target 51.5 to 52.5%, notch empty
  slvt_share: PASS 2.4% SLVT (1107 of 46341 standard cells), limit 25%
  expander_4_bytes: fails output_bytes_per_cycle and nothing else, as it must
  segment_end_bubble: fails symbols_per_cycle and nothing else, as it must

The team's equivalence tool proved the ECO and metal revisions' final
netlists equal to their RTL in 27 s and 30 s. The derivative's second
mutant draw in the same run (``dcmp_l3_seed2``)
caught 28 of 30 and 18 of 20, with survivors 4, 23, 94 and 109, as in the
testbench's own run. Every own check passed on all five levels, the
clock-tree and spare-pool checks among them. In the clone the four
released levels rebuilt byte-equal to ``runs/release_1_4_checksums.txt``
(``make same-build``, ``same_build: PASS 3 of 3 files`` for each), and the
derivative's final files were byte-equal to those of the working build
whose checks and pictures are above. ``make checksums
SAME_BUILD_LEVELS=dcmp_l3`` gave::

  dcmp_l3 6_final.def e4772378e34dc3e01d63f432c9091157ee6975ec59a9fb8e59851e791032eeb1
  dcmp_l3 6_final.v c77250dcb03550d9599e8c3a9dc658f232cb962bafa422e4059f41b2db1b06b5
  dcmp_l3 6_final.gds f8d9605f1a97d645b446d03506e6757bd46eabebf646f4c5a793c684fb352eb2

``make handoff`` in the same clone then wrote and checked the views of
all five levels in 227 s, each with 11 files, the derivative's pin order
against ``doc/pin_order_l3.csv`` and the released order. Its ``clk`` to
``m_axis_tvalid`` arcs are 588.7 / 430.1 / 341.4 ps late and 440.1 /
312.8 / 240.9 ps early at the slow, typical and fast corners.

The derivative beside the base
------------------------------

From the same run's sign-off reports (``report.json`` of each level), the
path-group tables (``make l3-path-groups-signoff`` on the clone's run) and
the own checks. The base's figures equal release 1.4's.

===================================== ======================== ========================
figure                                ``dcmp``                 ``dcmp_l3``
===================================== ======================== ========================
side ``S``, bounding box              191.16 um, 36,542 um2    169.02 um, 28,568 um2
setup, func, SS / TT / FF             +43.4 / +227.0 / +333.2  +41.0 / +316.2 / +389.2
hold, func, FF / TT / SS              +6.7 / +14.6 / +25.5     +5.6 / +11.9 / +19.9
setup, shift, SS / TT / FF            +4.92 / +5.10 / +5.21 ns +4.86 / +5.06 / +5.17 ns
hold, shift, FF                       +6.7 ps                  +5.6 ps
into the pointer registers, by lane   142.9, 140.0, 137.8,     121.2, 128.1, 166.0 ps
                                      119.5 ps
expander close decision               +109.6 ps                +41.0 ps
table halves' clock-gate enables      +249.2 ps                +394.0 ps
into / out of the SRAMs               +57.5 / +140.9 ps        +88.4 / +139.2 ps
``m_axis_tready`` fan-out             +43.4 ps                 +184.8 ps
egress rotation into data register    >= +349.0 ps             +546.8 ps
header's divider                      not built                +651.0 ps
cells, logic / placed                 47,934 / 58,324          37,996 / 46,341
cell area without taps                9,160 um2                7,285 um2
utilization of the free area          52.32%                   52.03%
SLVT share of cells                   4.0%                     2.4%
clock skew at the registers           30.2 ps                  26.1 ps
clock latency ``clk``, SS / TT / FF   273.8 / 198.9 / 157.9 ps 260.2 / 189.0 / 150.0 ps
port registers from the mean          17.7 ps                  9.6 ps
static IR drop, VDD                   1.26% (8.8 mV)           1.23% (8.6 mV)
power at TT, workload                 103.1 mW                 77.9 mW (75.5%)
spare pool                            779 cells, 74.1 um2      266 cells, 28.5 um2
===================================== ======================== ========================

Setup and hold are sign-off's, in ps unless marked. The derivative's worst
setup path is the expander's close decision of lane 0 (+41.0 ps); its
``m_axis_tready`` fan-out, the base's worst, has +184.8 ps, since the
egress register stands by the east pins of a shorter arm. Its worst hold
path is an ingress port into the skid buffer (+5.6 ps at FF). The base's
egress-rotation figure is a bound from below, as the path-group report
gives it at four lanes; the divider group is absent there.

CI
--

``.ci/run`` on a clean copy of commit 0a7e468, with an empty home folder,
on an idle machine, passed 15 steps and failed none in 1,214 s (20.2
minutes). The derivative adds two steps to release 1.4's CI: its
sign-off bench (``ci-signoff-l3``, lock, design and bench on its RTL) in
place of the three-lane bench build, and its early run on the synthesized
netlist (``early-l3``). Release 1.4's CI took 1,161 s with 14 steps. The
derivative's coverage and both mutant draws run in ``make signoff``.


Later
-----

Release 1.5 (``release_1_5.rst``) traced the team proof's missing answer
to the job's treatment of the reference's x, gave every spare of the
derivative a free site on each side so that the trial reaches all of them,
and signed the level off again under the specification's limits.
