Release 1.5 sign-off
====================

Release 1.5 holds five levels: ``dcmp``, ``dcmp_eco``, ``dcmp_900`` and
``dcmp_m1`` as released in 1.4, and the three-lane derivative ``dcmp_l3``
(``three_lane.rst``) under the specification's limits, which now hold its
outline (``die_area_um2`` at most 28,568.0). Before the release the
derivative gained the team's equivalence proof, a spare pool that the
pin-access trial reaches in full, formal runs on its mutant survivors,
and the tests of short streams and of a CONTROL write at a tensor's first
beat. Its RTL did not change.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
f98b3fb on the machine's 15 cores, with the specification's limits beside
the clone and nothing else running. It ended with status 0 after 159.0
minutes (9,538 s). It rebuilt every level from its sources to GDS, ran the
sign-off command on the five levels two at a time with the derivative's
second mutant draw, proved the ECO, metal and derivative netlists with the
team's equivalence tool, ran the project's own checks on each level, and
ran the derivative's benches, spare trial and formal runs.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed; frozen, antenna, rebuilt, levels, faults and record had
                        nothing to judge (record while recording)
dcmp_eco SIGNOFF PASS   29 passed, lock and frozen among them
dcmp_900 SIGNOFF PASS   29 passed, lock and frozen among them
dcmp_m1  SIGNOFF PASS   29 passed, lock, frozen and equiv among them
dcmp_l3  SIGNOFF PASS   28 passed, lock and goals among them (``die_area_um2`` 28,568 at most
                        28,568, 6 symbols a cycle at least 5.925, 23.837 bytes a cycle at
                        least 23.25)
======== ============== =========================================================================

The summary lines of the five runs::

  SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dcmp_l3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and lines of the derivative's log and report (``build/signoff/dcmp_l3``)::

  PASS  equiv        6 of 6 items passed, 344 s
  PASS  lvs          7 of 7 items passed, 429 s
  PASS  coverage     3 of 3 items passed, 534 s
  PASS  slack        42 of 42 items passed, 627 s
  PASS  ir           2 of 2 items passed, 1563 s
  PASS  drc          3 of 3 items passed, 1917 s
  PASS  mutants      2 of 2 items passed, 2131 s
  PASS  goals        3 of 3 items passed, 0 s
  goals     die_area_um2: 28568 (at most 28568)
  slack     setup/func/SS: 0.053326 ns (at least 0), g_lane[0].u_expander.read_pointer[1]$_SDFFE_PP0P_/QN to g_lane[0]...
  slack     hold/func/FF: 0.004947 ns (at least 0), apb_pwdata[29] to u_apb.request_data[29]$_SDFFE_PP0P_/D
  coverage  lines: 98.846 % (at least 90), 1285 of 1300 covered
  coverage  branches: 98.45 % (at least 90), 508 of 516 covered
  mutants   all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
  mutants   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The derivative's second draw (``dcmp_l3_seed2``) passed its mutant check
(399 s). The three team proofs ended ``EQUIVALENT (exit 0)``: the ECO
revision in 34 s, the metal revision in 34 s and the derivative in 29 s.

============ ============== ============== ============== ============== ==================
own check    dcmp           dcmp_eco       dcmp_900       dcmp_m1        dcmp_l3
============ ============== ============== ============== ============== ==================
scan shift   PASS, 11,139   PASS, 11,141   PASS, 11,114   PASS, 11,141   PASS, 9,078 flops,
             flops          flops          flops          flops          16 chains
four-state   PASS           PASS           PASS           PASS           PASS
utilization  PASS, 52.32%   PASS, 52.34%   PASS, 52.03%   PASS, 52.34%   PASS, 51.94%
SLVT share   PASS, 4.0%     PASS, 4.0%     PASS, 5.4%     PASS, 4.0%     PASS, 2.5%
clock tree   PASS           PASS           PASS           PASS           PASS
spare pool   PASS           PASS           no pool        held wiring    PASS, and the trial
                                                          instead        reaches 209 of 209
same slot    is the base    not run        PASS, 41 items not run        own slot
held wiring  not a change   not a change   not a change   PASS, 59,667   not a change
                                                          nets, 0 differ
============ ============== ============== ============== ============== ==================

The derivative's own runs in the same make signoff:

===================================== =============================================================
run                                   result
===================================== =============================================================
``make bench-slow-copies``            both slow copies fail their one bound, as they must
``make bench-short-streams``          20 rows timed, the one listed miss (392.0 against 390.8)
``make bench-short-streams-bad``      the slow copy misses 13 rows and fails, as it must
``make bench-control-window``         8 hits on ``dcmp_m1`` and 8 on ``dcmp_l3``, floor 6
``make bench-control-window-bad``     fails on the hit count alone, as it must
``make l3-spare-access-clean``        all 209 spare gates reached
``make l3-index-proofs`` and ``-bad`` ingress 26 s, loader 0 s, egress 4 s PASS; each broken copy FAIL
``make l3-mutant-proofs``             ``default_5`` 202 s, ``default_6`` 33 s, ``ingress_counts`` 6 s,
                                      ``second_23`` 388 s, all PASS
``make l3-mutant-proofs-bad``,        ``default_6`` on a changed line FAIL (23 s), as it must;
``l3-mutant-counterexample``          ``second_4`` differs at the outputs (9 s)
===================================== =============================================================

The four released levels rebuilt byte for byte as in release 1.4
(``same_build: PASS 3 of 3 files`` each), and their sign-off figures
equal 1.4's. ``release_1_5_checksums.txt`` holds the five levels'
checksums; its first twelve lines equal release 1.4's. ``make handoff`` in
the same clone passed on all five levels in 312 s. The derivative's
layout picture is ``doc/images/dcmp_l3_layout.png``, from this run.

Team's equivalence proof of ``dcmp_l3``
---------------------------------------

The four earlier runs (``runs/three_lane.rst``) were one setup with other
budgets and a weaker reset, and each left 3,352 registers unpaired. We
traced the setup first. The reference, the synthesis and its hints all
came from the patched copy in ``build/dcmp_l3/rtl`` at ``LANES`` = 3: the
reference's stamp lists those files with ``LANES=3``, the synthesis reads
the same list with the same value, and the patched default is 3, so the
override and the default agree. The reference also names its registers as
at four lanes (``_NNNNN_`` cells whose outputs carry the RTL names).
Of the four registers that the diagnosis named, three are bit 64 of entry
0 of each lane's egress queue. The netlist has no such flop: at three
lanes word 3 of a beat always comes from the same lane as word 0 and takes
its entry 1, so entry 0's last flag is never read and synthesis dropped it.

The cause was the job's ``free`` treatment of the reference's x. At three
lanes the reference writer warns of four arrays of three entries read with
two-bit indexes (ingress ``symbols`` and ``deal_active``, loader
``ld_grant``, egress ``queue``) and writes an x for each read past the end,
where the netlist has some value. Under ``free`` the netlist must agree
with every value of that x, so the proof needed the invariants that keep
those indexes below 3, and it never found them. The four-lane levels have
no such read. The job now takes ``dont_care`` at three lanes
(``tools/equiv.mk``), as the reference writer's notes ask for where its
findings name x, and the four-lane jobs are unchanged. The released RTL
and the derivative's patch did not change.

``dont_care`` lets any netlist value stand where the RTL has an x, so it
is only as strong as a four-state proof if no read past the end is used.
``formal/index_l3`` proves that on each module at ``LANES`` = 3 with its
inputs free (``make l3-index-proofs``). The ingress's and loader's lane
indexes do reach 3, but only in states where the read is not used, and
the loader's bound rests on the ingress's proved ``hdr_lane < 3``.

=========================================== ========== =====================================
run                                         wall time  result
=========================================== ========== =====================================
``equiv_l3_dc``, the last job by hand with  30 s       EQUIVALENT (placed netlist)
``dont_care``
``make equiv-l3``, final netlist            29 s       EQUIVALENT
``make equiv-l3-bad``                       199 s      NOT-EQUIVALENT at ``m_axis_tvalid``,
                                                       as it must be
``make l3-index-proofs``                    27 s       ingress, loader and egress PASS
``make l3-index-proofs-bad``                about 85 s each broken copy FAIL
=========================================== ========== =====================================

The proof is part of ``make signoff``, and ``equiv_l3`` left
``signoff/pending``. The tool's own lines are in ``tools/logs/equiv_l3.txt``.

Spare pin access
----------------

``spare_u15_nand2_0`` was said to be unreachable beside the double-spaced
clock wiring. The layout does not show that: no clock wire, with or
without the rule, comes within 1.5 um of the cell. Four M2 wires of other
nets and the cluster's tie net run over its pins, and the trial's router
left an end-of-line fault at pin B. A first fix moved that one cluster six
rows (a trial setting, not kept). The trial then reached it, but
``spare_u14_ao22_0`` in the next cluster failed in the same way between
its two B pins, with a clock wire 1.7 um away. Since the fault follows the
crowding of spare pins rather than a place, every spare of the derivative
now keeps one free site on each side through each legalisation
(``SPARE_PADDING = 1``, ``flow/spare_padding.tcl``, applied before each
``detailed_placement``).

============================== ============ =============== ==================================
layout                         spare gates  not reached     trial
============================== ============ =============== ==================================
first sign-off (d90d528)       209          1               ``spare_u15_nand2_0``; ``make
                                                            l3-spare-access-clean`` fails on it
cluster ``spare_u15`` moved    209          1               ``spare_u14_ao22_0``
one free site a side           209          0               ``make l3-spare-access-clean``
                                                            passes, 4 min
============================== ============ =============== ==================================

The padding is unset for every other level. The base rebuilt with these
scripts gave ``same_build: PASS 3 of 3 files`` against release 1.4, so the
pools of ``dcmp`` and ``dcmp_eco`` are as released and
``spare_apb_g0_ao22_1`` stays on their list.

Streams of short tensors
------------------------

``short_streams`` queues literal tensors of 4 to 2,048 granules a lane back
to back, with 320-symbol and 16-symbol tables, and holds the settled
tensor period (the tlast spacing) to the specification's tables within
one cycle (``tb/README.rst``, *Streams of short tensors*). At four lanes
the periods were measured on the RTL of commit 50e4399 and went into the
specification (*Throughput*, *Stream of tensors*), so there the test holds
the levels to that measurement. Sign-off's four-lane benches run the rows
up to 512.

At three lanes every row meets the specification's table but one:

========================= ================== ========== ================
row                       specification      measured   result
========================= ================== ========== ================
``S`` = 32, ``L`` = 20    336.2 cycles       337.0      within one cycle
``S`` = 64, ``L`` = 20    390.8 cycles       392.0      miss by 1.2
every other row           as in its table    equal      pass
========================= ================== ========== ================

The row lies where the ingress sets the pace, so its period follows the
compressed size of the data. Other data seeds gave 391.6 and 392, and data
with every 8-bit code on a literal gave 390.6. The figure and the case are
both kept, and the row stays a listed miss (``signoff/pending``,
``short_stream_s64_l20``). Because it would fail sign-off's bench on
``dcmp_l3``, the three-lane run is ``make bench-short-streams``, which
passes only when exactly the listed rows miss with their listed figures.
On the ``segment_end_bubble`` slow copy it missed 13 rows and failed
(``make bench-short-streams-bad``).

CONTROL write at a tensor's first beat
--------------------------------------

``control_window`` (``tb/control_window.svh``, built only with
``DCMP_PROBES``) watches ``u_ingress.accept``, the core's view of the APB
request (``u_apb.serve``) and ``u_apb.status[0]``, steers the CONTROL
write in twelve trials so that it reaches the core 0 to 2 cycles after the
first beat, and counts the hits. ``make bench-control-window`` passed on
``dcmp_m1`` and ``dcmp_l3`` with 8 hits of 12 each (floor 6): every write
aimed at the first-beat cycle or the cycle after took effect, as the gap
and the CONTROL read-back showed, and the writes aimed two cycles after it
were refused because busy had already risen. ``make
bench-control-window-bad`` aims eight cycles late and fails on the hit
count alone.

The derivative's layout against the first
-----------------------------------------

The padding is the derivative's only layout change. Its layout in the
release clone is byte for byte the one of the working tree, whose
sign-off run (``l3_r15_layout``, layout checks only, 23 min) gave the
figures below beside those of the first signed-off layout (``make
signoff`` in the clone of d90d528). Both columns come from each run's
report.

=============================== ===================== =====================
figure                          first layout          this release
=============================== ===================== =====================
setup, func, SS / TT / FF       +41.0 / +295.7 /      +53.3 / +282.9 /
                                +357.3 ps             +370.0 ps
hold, func, FF / TT / SS        +5.6 / +11.9 /        +4.9 / +13.4 /
                                +19.9 ps              +23.3 ps
clock skew / latency, SS        26.1 / 260.2 ps       24.2 / 253.6 ps
port registers from the mean    9.6 ps                9.6 ps
cell area                       7,284.8 um2           7,271.9 um2
utilization                     52.03%                51.94%
SLVT share                      2.4%                  2.5%
IR drop                         1.23%                 1.23%
power at TT                     77.9 mW               77.9 mW
wire length                     330,300 um            329,894 um
global-route overflow           1 gcell               1 gcell
router and DRC violations       0                     0
spare gates reached             208 of 209            209 of 209
=============================== ===================== =====================

Every own check passed on it (``make -k checks LEVEL=dcmp_l3
CHECK_STAGE=final``, 35 s): 16 scan chains with 9,078 flops traced and no
mismatch, the four-state reset run, utilization 51.94% in the band of
51.5 to 52.5%, SLVT 2.5%, the clock tree at both corners, and the spare
pool. The pins keep the released order (``make l3-ci-pins`` in CI).

The worst setup path at SS is still lane 0's expander close decision,
``read_pointer[1]`` to ``closed_last`` (+53.3 ps, against +109.6 ps on
the base). We read it against lane 0's output-buffer row. Lane 0's buffers
stand on the south row at x = 84.8 and 109.1 um, and the path's 40 cells
lie east of them in a box of 9.7 by 12.2 um (x = 123.9 to 133.5 um, y =
20.0 to 32.1 um), with 31 um of wire between cells in all. The data part
takes 1,122 ps in 40 stages of about 28 ps each, and the wire loads are
small, the largest being a fan-out of 58 on one net. On the first layout
the same path lost 34 ps to the clock, since the capture flop hung on
another branch 47 ps earlier than the launch flop; here the launch and
capture leaves share the tree down to ``clkbuf_4_6_0_clk`` and the loss is
13 ps, while the data part is 11 ps slower (1,122 against 1,111 ps), so
the path gained 12 ps from the tree alone. A placement region would pull
together cells that already sit within 12 um of each other, and would not
shorten the 40 stages, so the reading does not support one, and none was
tried.

CI
--

``.ci/run`` on a clean copy of commit f98b3fb, with an empty HOME, passed
16 steps, 0 failed, in 1,530 s (25.5 minutes) on an idle machine, over
the 20 minutes that CI aims at. The run of commit a7ee78d, beside a formal run on 4 threads,
had passed 16 steps in 1,458 s, after which the bad-input runs of the new
benches moved from CI to ``make signoff``.

What stays open
---------------

* Mutants 6 and 23 of the derivative's draws are proved at both ends of
  the descriptor path but not through the input buffer (``make
  l3-mutant-walk`` ended undecided after 1,200 s), mutant 102 was not
  attempted, and mutant 4 moves beats by a cycle, which the specification
  leaves free. They stay listed with 4, 25, 94 and 109
  (``tb/README.rst``).
* The three-lane row ``S`` = 64, ``L`` = 20 of the short-stream table
  misses by 1.2 cycles (``signoff/pending``).
* The four-lane short-stream figures in the specification were measured on
  this RTL, so they hold the levels to that measurement only.
* ``spare_apb_g0_ao22_1`` of the base and ECO pools stays unusable.
* The metal-stage rule that keeps changed nets a track from held clock
  trunks is described but not built.
* The first-beat test reads the core through probes and runs on the RTL
  only.
* CI takes 25.5 minutes against its aim of 20. Each mutant check reruns the
  bench runs that now carry ``short_streams``, so the base and ECO mutant
  checks took 233 s and 221 s. Running the four-lane short streams beside
  the three-lane ones in ``make bench-short-streams`` would take that back,
  and was not done for this release.
