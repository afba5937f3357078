Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
b983e76 on the machine's 15 cores, with the lock beside the clone. It
rebuilt the base from its sources, built the ECO revision on the base's
routed database, built the speed grade ``dcmp_900`` through the whole
flow, checked the ECO's frozen except list against the stage's log, ran
the sign-off command on the three levels side by side (five cores each),
proved the ECO netlist with the team's equivalence tool, and ran the
project's own checks on each level. It took 81 minutes (4,858 s), ended
with status 0 and wrote the speed grade's rows into ``runs/signoff.csv``.
The rows of the 800 MHz revisions came out unchanged.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed, lock among them; frozen, antenna, rebuilt, levels, faults and
                        record had nothing to judge
dcmp_eco SIGNOFF PASS   29 passed, lock among them; antenna, rebuilt, levels, faults and record
                        had nothing to judge
dcmp_900 SIGNOFF PASS   29 passed, lock and frozen among them; antenna, rebuilt, levels, faults
                        and record had nothing to judge
======== ============== =========================================================================

``record`` had nothing to judge because this run wrote the record. The
release runs below judged it.

============ ================================ ================================ ================================
own check    dcmp                             dcmp_eco                         dcmp_900
============ ================================ ================================ ================================
scan shift   PASS, 16 chains, 731 to 732      PASS, 16 chains, 730 to 733      PASS, 16 chains, 731 to 732
             flops a clk chain                flops a clk chain                flops a clk chain
four-state   PASS (base RTL)                  PASS (ECO RTL)                   PASS (ECO RTL)
utilization  PASS, 51.98% (9,240.2 um2)       PASS, 51.99% (9,242.3 um2)       PASS, 52.03% (9,248.6 um2)
SLVT share   PASS, 3.4% (1,971 of 58,074)     PASS, 3.4% (1,981 of 58,093)     PASS, 5.4% (3,125 of 57,874)
clock tree   PASS                             PASS                             PASS
same slot    is the base                      not run                          PASS, 40 of 40 items
============ ================================ ================================ ================================

The equivalence proof of the ECO netlist (``make equiv-eco``, 4 threads)
ended ``EQUIVALENT (exit 0)`` in 36 s.

The 800 MHz revisions rebuilt unchanged
----------------------------------------

The functional constraints now take their period from the mode file, so
every stage of the 800 MHz levels ran again from synthesis.
``scripts/same_build.py`` (``make same-build``) compared the clone's
final files with those of the 1.1 release run:

======== ================ ================ ===========================
level    ``6_final.def``  ``6_final.v``    ``6_final.gds``
======== ================ ================ ===========================
dcmp     equal            equal            equal but for the dates
dcmp_eco equal            equal            equal but for the dates
======== ================ ================ ===========================

The GDS files differ only in the library's and the cells' dates, which
the stream writer sets to the time of the run. Against the speed grade's
files, the same script reports all three different, as it must. The
speed grade's final files are also equal to those of its closure run
(``speed_grade.rst``), so that record's figures are the release's.

Figures
-------

The 800 MHz figures are those of release 1.1 (``release_1_1.rst``).
Path groups are in sign-off's view, worst setup at SS (``flow/path_groups.py``
on the run's reports; ``>=`` where sign-off's facts give only a bound).

==================================== =================== =================== ===================
figure                               dcmp_eco            dcmp_900            change
==================================== =================== =================== ===================
clk period                           1.25 ns             1.111 ns            -139 ps
setup slack, func, SS / TT / FF      +63.2 / +279.4 /    +44.7 / +188.1 /
                                     +347.0 ps           +261.9 ps
hold slack, func and shift, FF       +8.4 ps             +7.4 ps
setup slack, shift, SS               +4.92 ns            +4.90 ns
into the pointer registers, lanes    126.7, 154.5, 86.4, 67.7, 78.9, 69.2,
0 to 3 (ps)                          115.4               85.6
SRAM-launched / into the SRAMs       +156.0 / +90.0 ps   >= +127.0 / +57.5
                                                         ps
expander close decision              +63.2 ps            +50.5 ps
table halves' clock-gate enables     +65.3 ps            +229.9 ps
``m_axis_tready`` fan-out            +207.7 ps           +44.6 ps            worst path of
                                                                             ``dcmp_900``
clock latency, SS / TT / FF          260.6 / 189.2 /     259.4 / 188.3 /
                                     150.2 ps            149.3 ps
clock skew, port register skew       39.5, 11.4 ps       29.1, 9.9 ps
cells, logic / placed                47,416 / 58,093     48,442 / 57,874
cell area, utilization               9,101 um2, 51.99%   9,108 um2, 52.03%
SLVT share                           3.4%                5.4%
static IR drop                       1.27%, SRAMs 1.8 mW 1.41%, SRAMs 2.03
                                                         mW
power at TT, workload                103.1 mW            115.8 mW
symbols / bytes a cycle, gap         8.000 / 31.77, 6    8.000 / 31.77, 6
mutants caught                       28 of 30            28 of 30
==================================== =================== =================== ===================

The base's path groups at sign-off are 126.1, 157.3, 87.5 and 114.8 ps
into the pointer registers, +64.1 ps at the close decision, +352.1 ps at
the clock-gate enables and +206.7 ps on the ready fan-out.

Release runs and hand-off
-------------------------

In the same clone, with the record that the run wrote, ``signoff run
--release`` ran on each level, the three side by side on five cores
each. All three gave ``SIGNOFF PASS``: ``dcmp`` with 29 checks passed,
``dcmp_eco`` and ``dcmp_900`` with 30, lock and record among them
(``record`` 22 of 22 items on the speed grade). They took about 56 minutes
together. The speed grade's run ended::

    PASS  frozen       3 of 3 items passed, 467 s
    PASS  slack        42 of 42 items passed, 1147 s
    PASS  ir           2 of 2 items passed, 2430 s
    PASS  drc          3 of 3 items passed, 3193 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS dcmp_900: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` built and checked the views of the three levels in 6.3
minutes, beside the release runs, and every check passed, the pin order
against ``doc/pin_order.csv`` among them. ``clk`` to ``m_axis_tvalid``
in the views, late and early at slow, typical and fast:

======== ============================== ==============================
level    late (ps)                      early (ps)
======== ============================== ==============================
dcmp     615.4 / 448.4 / 353.7          413.4 / 296.8 / 229.4
dcmp_eco 626.0 / 454.6 / 357.6          413.7 / 297.0 / 229.6
dcmp_900 511.1 / 371.9 / 293.6          418.2 / 300.9 / 234.3
======== ============================== ==============================

CI
--

``.ci/run`` with an empty HOME in a clean clone of commit b983e76, beside
the release run on the same cores, gave 12 passed and 0 failed in 1,255 s
(20.9 minutes). The two new steps run sign-off's early checks on the ECO
revision's and the speed grade's synthesized netlists. A second run in a clean clone of
commit 9d39b72, whose changes after b983e76 are records only, on an
otherwise idle machine, gave 12 passed and 0 failed in 943 s (15.7
minutes).

What is open
------------

Nothing of the three levels' sign-off is open. The items that the README
lists (the ECO's cones rebuilt bit by bit, two surviving mutants,
``LANES = 3`` not placed, and the speed grade's margin on the egress
ready path) stand as before.
