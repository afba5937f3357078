Release 1.6 sign-off
====================

Release 1.6 mends three faults of the RTL that every level shares, so
every level was laid out again: the base, the speed grade and the
three-lane derivative by the whole flow, the ECO revision by its script on
the new base, and the metal revision by its metal stage on the new ECO
layout. The specification also gained the words that a verifier would
otherwise have to guess. The release 1.5 layouts cannot be made from this
tree. The scripts that made them (the metal stage's hold on
``runs/release_1_3_checksums.txt`` and the spare mapping of that layout)
run at commit 6632cb1.

RTL repairs
-----------

========================================= ========================================= ===========================
fault                                     repair                                    test (sign-off's bench)
========================================= ========================================= ===========================
A core reset 7 to 26 ns after the core    ``read_hold`` has no reset, and the       ``reset_read_answer``,
answered a SCRATCH read ended the read    request words keep their value through    ``reset_write_request``
with 0 and no ``apb_pslverr``             an APB reset
STATUS read 0 for a cycle between the     a lane is busy while it holds a           ``status_busy_sweep``
loader's last write and a lane's start    descriptor, a read in flight or unread
                                          input words
A token pair with a zero run took two     the expander takes the zeros left from    ``run_pairs``
cycles                                    earlier runs, then the whole pair when
                                          it fits in the cycle's 8 bytes
========================================= ========================================= ===========================

Each test was run on the RTL of release 1.5 and on the repaired RTL, at
four lanes (base, ECO and metal revision) and three (``tb/README.rst``).

========================= ============================================ ==========================
test                      release 1.5 RTL                              repaired RTL
========================= ============================================ ==========================
``reset_read_answer``     reads of 0 without ``apb_pslverr`` for a     120 reads with the value,
                          reset 30.0 to 49.0 ns after the setup phase  60 with ``apb_pslverr``
``status_busy_sweep``     busy 0 inside three BF16 tensors at four     1,915 reads, 936 inside a
                          lanes, two at three                          tensor, all busy
``run_pairs``, four lanes 4.009, 4.018 and 7.761 symbols a cycle       8.000, 8.000, 8.000
``run_pairs``, three      3.007, 3.013 and 5.821                       6.000, 6.000, 6.000
========================= ============================================ ==========================

``reset_write_request`` passes on both, because at the nominal clocks the
APB reset withdraws a request whole before the core can serve it. It
fails on a copy whose APB reset clears the request data, run at a 5 ns
core clock. The workload figures did not change (8.000 symbols and 31.767
bytes a cycle at four lanes, 6.000 and 23.837 at three), and every other
bench run passed at every level.

The first expander emitted the leading zeros and the pair's literals
into a 16-byte window through two shifters. It was 29.5 um2 larger a lane
than release 1.5's in synthesis on its own (292.6 um2), and the base
layout reached 53.10% of the free area against the band of 51.5 to 52.5%.
The packer now writes each byte straight to its place in the granule,
which left 6.2 um2 a lane and no register for a granule's last byte, and
the base layout then took 52.21%.

Slew on the scan enable tree
----------------------------

Sign-off's slack and electrical checks on the first layouts of the
repaired RTL (``try_dcmp_slack`` and its siblings) passed setup and hold
but failed slew on the base and the ECO revision::

  fail slew/func/SS: 3 pins over; worst g_lane[1].u_table_port.g_half[1].g_length[12].limit_q[11]$_DFFE_PP_/SE 0.3232 ns (at most 0.32)

The pin's net is one branch of the ``scan_en`` tree, an INVx2 with 16 SE
loads on 100 um of wire. With the same SPEF the sign-off timer gave 334
ps and the layout tool 121 ps, and the tool gave 334 ps as well once the
case analysis on ``scan_en`` was removed. A net that case analysis holds
constant thus got a short slew in the flow, and its repair never buffered
the tree. Every repair of slew and load, and every final electrical
report, now runs with ``scan_en`` and ``test_mode`` free
(``with_test_controls_free`` in ``flow/common.tcl`` and
``flow/backend.tcl``).

On the derivative that repair left two hold buffers on SRAM write pins,
each driving both tables of a pair, at 0.337 and 0.333 ns. A second slew
repair after hold repair fixed them, and a second hold repair without the
smallest delay cell took back the hold that the sizing gave up
(``HOLD_SLEW_REPAIR``, set in ``flow/three_lane.mk``). On the four-lane
levels the same passes added 30 to 90 um2 and took the base to 52.55% and
the speed grade to 52.60%, past the band, so they are off there.

=============================== ========= ======== ======== ============ ============
layout (sign-off slack and      level     setup    hold     slew         utilization
electrical)                                                              
=============================== ========= ======== ======== ============ ============
in-place packer, first flow     dcmp      +60.1 ps +6.9 ps  3 pins over  52.21%
same                            dcmp_eco  +55.6 ps +6.8 ps  3 pins over  
test controls free              dcmp      +35.9 ps +4.4 ps  pass         52.38%
same                            dcmp_l3   +59.5 ps +9.3 ps  2 pins over  51.99%
second passes on every level    dcmp                                     52.55%
second passes on the derivative dcmp_l3   +61.1 ps +9.8 ps  pass         52.24%
release flow                    dcmp_900  +29.1 ps +7.6 ps  pass         52.10%
release flow                    dcmp_eco  +34.8 ps +5.1 ps  pass         52.42%
=============================== ========= ======== ======== ============ ============

The base's setup margin fell from +60.1 to +35.9 ps with the buffered
tree. The four-lane levels' worst setup path at SS is now the expander's
close decision, from the head entry's read pointer to ``decided``, and the
``m_axis_tready`` fan-out stays worst at TT and FF.

Metal stage on the new ECO layout
---------------------------------

The ECO script on the new base added 261 cells, 13 of them by its repair,
and moved 6, which sign-off's frozen check counts as 267 of the 400
allowed. The metal trial then gave a patch of 70 cells
and the CONTROL flop, and the spare mapping stopped::

  no free spare BUFx2_ASAP7_75t_R left to buffer a long net

One net ran from the APB block's spares to a single load 137 um away,
with no spare buffer between, since the uniform clusters leave the middle
of the die empty. The repeater search took the spare nearest each step
point even when it came no nearer the driver, and used up all 24 spare
buffers. A repeater must now lie within the span and half a span nearer
the driver. Where the pool has none, a buffer beside the driver takes the
long wire, and the report lists it. The CONTROL flop's output, which
reached four loads up to 96 um away at 0.397 ns of slew at SS, now gets
buffers as a patch cell's output does (``flow/spare_map.py``). The stage
used 80 spares, 9 of them buffers, rerouted 185 changed nets with every
other net held in one router call without a violation, and left three
wires longer than the span, of 64.7, 96.0 and 96.4 um.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
63b36be on the machine's 15 cores, with the specification's limits beside
the clone and nothing else running. It ended with status 1 (make's 2) after
117.5 minutes (7,052 s), and the only failure was ``make
bench-slow-copies``: the patch of the slow copy ``expander_4_bytes`` no
longer applied to the repaired expander, so that copy was never built::

  make[1]: *** [tb/bench.mk:22: bench-slow-expander_4_bytes] Error 1

The patch was written again (commit aa6ca92, the zero count gives at most
4 zeros a cycle), and ``make bench-slow-copies`` at that commit in the
same clone passed: the copy gives 12.390 bytes a cycle and fails the
output-bytes bound of 23.25 alone, and ``segment_end_bubble`` fails its
symbols bound alone. make signoff was not run again on that commit. Every
other part of the run passed:

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed; frozen, antenna, rebuilt, levels, faults and record had
                        nothing to judge (record while recording)
dcmp_eco SIGNOFF PASS   29 passed, lock and frozen among them (267 cells of 400)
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

The derivative's second draw (``dcmp_l3_seed2``) passed its mutant check.
The three team proofs ended ``EQUIVALENT (exit 0)``: the ECO revision in
23 s, the metal revision in 25 s and the derivative in 18 s. The layouts
in the clone were byte for byte those of the working tree on which the
trial runs above were made, and the metal stage's start check gave
``same_build: PASS 3 of 3 files`` against ``release_1_6_checksums.txt``.

============ ============== ============== ============== ============== ==================
own check    dcmp           dcmp_eco       dcmp_900       dcmp_m1        dcmp_l3
============ ============== ============== ============== ============== ==================
scan shift   PASS, 11,107   PASS, 11,109   PASS, 11,082   PASS, 11,109   PASS, 9,054 flops,
             flops          flops          flops          flops          16 chains
four-state   PASS           PASS           PASS           PASS           PASS
utilization  PASS, 52.38%   PASS, 52.42%   PASS, 52.10%   PASS, 52.42%   PASS, 52.24%
SLVT share   PASS, 3.0%     PASS, 3.0%     PASS, 7.3%     PASS, 3.0%     PASS, 2.7%
clock tree   PASS           PASS           PASS           PASS           PASS
spare pool   PASS, 779      PASS, 779      no pool        held wiring    PASS, 266, and the
                                                          instead        trial reaches 209
                                                                         of 209
same slot    is the base    not run        PASS, 41 items not run        own slot
held wiring  not a change   not a change   not a change   PASS, 59,915   not a change
                                                          nets, 0 differ
============ ============== ============== ============== ============== ==================

The derivative's own runs in the same make signoff:

===================================== =============================================================
run                                   result
===================================== =============================================================
``make bench-slow-copies``            ``expander_4_bytes`` did not build (patch rejected);
                                      ``segment_end_bubble`` fails its one bound, as it must
``make bench-short-streams``          20 rows timed, the one listed miss (392.0 against 390.8)
``make bench-short-streams-bad``      the slow copy fails, as it must
``make bench-control-window``         8 hits on ``dcmp_m1`` and 8 on ``dcmp_l3``, floor 6
``make bench-control-window-bad``     fails on the hit count alone, as it must
``make l3-spare-access-clean``        all 209 spare gates reached
``make l3-index-proofs`` and ``-bad`` ingress, loader and egress PASS; each broken copy FAIL
``make l3-mutant-proofs``             ``default_5`` 125 s, ``default_6`` 20 s, ``ingress_counts``
                                      3 s, ``second_23`` 399 s, all PASS
``make l3-mutant-proofs-bad``,        ``default_6`` on a changed line FAIL (16 s), as it must;
``l3-mutant-counterexample``          ``second_4`` differs at the outputs (6 s)
===================================== =============================================================

``make handoff`` in the same clone passed on all five levels in 169 s.
``release_1_6_checksums.txt`` holds the five levels' checksums, written
in the clone; its three ECO lines equal those that the metal stage's start
check read. The layout pictures ``doc/images/dcmp_layout.png`` and
``doc/images/dcmp_l3_layout.png`` are this run's.

CI (``.ci/run`` on a clean copy of commit d63a663 with an empty HOME)
passed 16 steps in 1,136 s (18.9 minutes), with a sign-off timing run and
the team's equivalence proofs beside it. Its
default-draw mutant checks passed on the base and the ECO revision.

CI on commit 06eb72a, which holds the slow copy's new patch and the
release's records, passed 16 steps in 1,071 s (17.9 minutes), beside the
layout stages of a second make signoff.

Second run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran again in a clean clone of
commit 06eb72a, which holds the slow copy's new patch and the first run's
records, with CI beside it for its first 18 minutes. It ended with
status 0 after 107.4 minutes (6,445 s). The five levels rebuilt byte for
byte as in the first run (``same_build: PASS 3 of 3 files`` each against
``release_1_6_checksums.txt``), each gave ``SIGNOFF PASS`` with the same
figures, and every own check passed, ``make bench-slow-copies`` among
them. The README's table and this record's figures are the first run's.

What was not run: the four-lane second mutant draws on the repaired RTL,
and the pin-access trial on the new four-lane layouts.
