Release 1.4 sign-off
====================

Release 1.4 adds the metal revision ``dcmp_m1`` (``metal_revision.rst``)
to the three levels of release 1.3, whose layouts it rebuilds unchanged.
``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
5c354fd on the machine's 15 cores, with the lock beside the clone. It
rebuilt the base with its pool, the ECO revision, the speed grade and the
metal revision, ran the sign-off command on the four levels, proved the
ECO and metal netlists with the team's equivalence tool, and ran the
project's own checks on each level. It took 84 minutes (5,029 s) and
failed on one item: the kernel killed the speed grade's sign-off run for
memory (``rc 137``) after its design check (262 s), with three runs side
by side and nothing else on the machine, and the target reported ``FAIL
sign-off run of dcmp_900``. Every other run, proof and check passed. The
speed grade's run was then made again in the same clone (8 jobs,
``--record``), beside the hand-off and the metal revision's release run,
and passed. ``make signoff`` now runs two sign-off runs at a time
(commit 3845d8c).

An earlier attempt, in a clean clone of commit 5971766, ended after 33
minutes: the base's sign-off run was killed for memory beside the other
two and a CI run, and the recipe's shell, which stops at a failing
command, ended the target with it, so the metal revision's run never
started. Commit 5c354fd catches each run's status instead.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed; frozen, antenna, rebuilt, levels, faults and record had
                        nothing to judge (record while recording)
dcmp_eco SIGNOFF PASS   29 passed, lock and frozen among them
dcmp_900 SIGNOFF PASS   29 passed, lock and frozen among them, in the run made again
dcmp_m1  SIGNOFF PASS   29 passed, lock, frozen and equiv among them
======== ============== =========================================================================

The metal revision's run passed frozen (7 of 7: base layers, clock tree,
pins, pin order, outline and the M8 and M9 layers against the release 1.3
ECO DEF, with no except entry), equiv against its synthesized RTL, rtl,
electrical, slack (42 of 42), lvs, drc and routing. Both equivalence
proofs ended ``EQUIVALENT (exit 0)``, in 26 s each.

============ =========================== =========================== =========================== ===========================
own check    dcmp                        dcmp_eco                    dcmp_900                    dcmp_m1
============ =========================== =========================== =========================== ===========================
scan shift   PASS, 11,139 flops          PASS, 11,141 flops          PASS, 11,114 flops          PASS, 11,141 flops
four-state   PASS (base RTL)             PASS (ECO RTL)              PASS (ECO RTL)              PASS (metal RTL)
utilization  PASS, 52.32%                PASS, 52.34%                PASS, 52.03%                PASS, 52.34%
SLVT share   PASS, 4.0%                  PASS, 4.0%                  PASS, 5.4%                  PASS, 4.0%
clock tree   PASS                        PASS                        PASS                        PASS
spare pool   PASS, 779 cells             PASS, 779 cells             no pool                     not run: held wiring instead
same slot    is the base                 not run                     PASS, 41 of 41 items        not run: frozen instead
held wiring  not a metal change          not a metal change          not a metal change          PASS, 59,667 nets, 0 differ,
                                                                                                 264 on the change list
============ =========================== =========================== =========================== ===========================

The metal stage's first step in the clone, the ECO revision's final files
against ``release_1_3_checksums.txt``, gave ``same_build: PASS 3 of 3
files``, and its layout came out byte for byte as the working tree's.

Checksums
---------

``make checksums SAME_BUILD_LEVELS="dcmp dcmp_eco dcmp_900 dcmp_m1"`` in
the clone wrote ``release_1_4_checksums.txt``. The lines of ``dcmp``,
``dcmp_eco`` and ``dcmp_900`` equal those of release 1.3, so the three
levels rebuilt unchanged, and the sign-off figures of ``dcmp`` and
``dcmp_eco`` equal their release 1.3 figures in every field but the
simulation's run time.

Figures
-------

The metal revision beside the ECO revision, from the runs of this
release (``metal_revision.rst`` explains the differences):

==================================== =================== ===================
figure                               ``dcmp_eco``        ``dcmp_m1``
==================================== =================== ===================
setup, func, SS / TT / FF            +48.0 / +227.9 /    +44.1 / +227.5 /
                                     +333.6 ps           +333.0 ps
hold, func and shift, SS / TT / FF   +25.4 / +14.8 /     +27.2 / +16.0 /
                                     +6.9 ps             +7.9 ps
setup, shift, SS / TT / FF           +4.92 / +5.10 /     +4.67 / +4.95 /
                                     +5.21 ns            +5.10 ns
lanes 0 to 3 into the pointers       143.3, 141.5, 60.9, 143.2, 141.5, 60.6,
                                     118.0 ps            113.6 ps
SRAM-captured / launched             +56.6 / +141.1 ps   +60.1 / +141.0 ps
table halves' clock-gate enables     +114.5 ps           +106.6 ps
CONTROL flop to the table ports      none                >= +406.6 ps
                                                         (sign-off's bound),
                                                         +582.5 ps at SS in
                                                         the flow's final
                                                         session
APB registers                        not grouped         +247.4 ps
clock skew at the registers          29.9 ps             34.0 ps
nets rerouted                        649                 264
spares used                          none                130 (40 NAND2, 24
                                                         NOR2, 23 INV, 17
                                                         AO22, 12 AOI21, 10
                                                         OAI21, 3 BUF, 1
                                                         SDFH)
static IR drop                       1.26% (8.8 mV)      1.26% (8.8 mV)
power at TT, workload                103.1 mW            103.1 mW
==================================== =================== ===================

Release runs and hand-off
-------------------------

``make handoff`` in the same clone built and checked the views of the
four levels in 6.4 minutes, beside the speed grade's second run and the
release run below, and every check passed, the pin order against
``doc/pin_order.csv`` among them.

``signoff run signoff/dcmp_m1.toml --release`` ran in the clone with the
record that the release run wrote (6 jobs): ``SIGNOFF PASS dcmp_m1: 30 passed``,
lock, frozen and record (30 of 30 figures) among them, in 41 minutes::

    PASS  frozen       7 of 7 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 643 s
    PASS  electrical   13 of 13 items passed, 687 s
    PASS  slack        42 of 42 items passed, 693 s
    PASS  equiv        6 of 6 items passed, 887 s
    PASS  drc          3 of 3 items passed, 2374 s
    PASS  record       30 of 30 items passed, 0 s
    SIGNOFF PASS dcmp_m1: 30 passed; not applicable: antenna, rebuilt, levels, faults
 The other three
levels' layouts are byte for byte those of release 1.3, whose release runs
passed (``release_1_3.rst``), and were not run with ``--release`` again.

CI
--

``.ci/run`` with an empty HOME in a clean copy of commit 3bc1d4b, on an
otherwise idle machine, gave 14 passed and 0 failed in 1,161 s (19.4
minutes), against 1,197 s for release 1.3's run of the same steps. The
metal revision adds no CI step of its own beyond its bench and early
checks, which release 1.3 already ran. An earlier run on commit 549e5b1,
at the lowest priority beside the release run's layout stages, gave 14
passed and 0 failed in 1,901 s.

What is open
------------

Nothing of the four levels' sign-off is open. The README lists the other
open items.
