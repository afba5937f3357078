Release 1.3 sign-off
====================

Release 1.3 is the 800 MHz base layers with the spare-cell pool
(``spare_pool.rst``), signed off on all three levels. ``make signoff
SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 0992156 on the
machine's 15 cores, with the lock beside the clone. It rebuilt the base
with its pool, built the ECO revision on the base's routed database,
rebuilt the speed grade, checked the ECO's frozen except list against the
stage's log, ran the sign-off command on the three levels side by side
(five cores each), proved the ECO netlist with the team's equivalence
tool, and ran the project's own checks on each level. It took 74 minutes
(4,421 s), ended with status 0, and wrote the new figures of the 800 MHz
levels into ``runs/signoff.csv``. It printed no "overriding recipe"
warning.

======== ============== =========================================================================
level    verdict        checks
======== ============== =========================================================================
dcmp     SIGNOFF PASS   28 passed, lock among them; frozen, antenna, rebuilt, levels, faults and
                        record had nothing to judge
dcmp_eco SIGNOFF PASS   29 passed, lock and frozen among them; antenna, rebuilt, levels, faults
                        and record had nothing to judge
dcmp_900 SIGNOFF PASS   29 passed, lock and frozen among them; antenna, rebuilt, levels, faults
                        and record had nothing to judge
======== ============== =========================================================================

============ ================================ ================================ ================================
own check    dcmp                             dcmp_eco                         dcmp_900
============ ================================ ================================ ================================
scan shift   PASS, 16 chains, 733 to 734      PASS, 16 chains, 731 to 735      PASS, 16 chains, 731 to 732
             flops a clk chain, 11,139 flops  flops a clk chain, 11,141 flops  flops a clk chain
four-state   PASS (base RTL)                  PASS (ECO RTL)                   PASS (ECO RTL)
utilization  PASS, 52.32% (9,300.8 um2)       PASS, 52.34% (9,303.7 um2)       PASS, 52.03% (9,248.6 um2)
SLVT share   PASS, 4.0% (2,335 of 58,324)     PASS, 4.0% (2,329 of 58,349)     PASS, 5.4% (3,125 of 57,874)
clock tree   PASS                             PASS                             PASS
spare pool   PASS, 779 cells                  PASS, 779 cells                  no pool
same slot    is the base                      not run                          PASS, 41 of 41 items, the base's
                                                                               779 spare cells set aside
============ ================================ ================================ ================================

The equivalence proof of the ECO netlist (``make equiv-eco``, 4 threads)
ended ``EQUIVALENT (exit 0)`` in 32 s.

Checksums
---------

``make checksums SAME_BUILD_LEVELS="dcmp dcmp_eco dcmp_900"`` in the
clone wrote ``release_1_3_checksums.txt``: the SHA-256 of each level's
``6_final.def``, ``6_final.v`` and ``6_final.gds``, the GDS read record by
record without its BGNLIB and BGNSTR dates. The metal revision starts
from the ECO revision's files of this list, and its stage first rebuilds
them and holds them to it (``make same-build
SAME_BUILD_CHECKSUMS=runs/release_1_3_checksums.txt``). The working tree's
layouts, built before the release run from the same commit, gave the same
nine checksums.

The speed grade rebuilt unchanged
---------------------------------

``make same-build SAME_BUILD_LEVELS=dcmp_900`` against the release 1.2
run's build folder gave::

    PASS 6_final.def: equal
    PASS 6_final.v: equal
    PASS 6_final.gds: equal but for the dates
    same_build: PASS 3 of 3 files

so its figures are those of ``release_1_2.rst`` and ``speed_grade.rst``.

Figures
-------

The 800 MHz levels beside release 1.2. Path groups are in sign-off's view,
worst setup at SS (``flow/path_groups.py signoff`` on the run's reports).

==================================== =========== =========== =========== ===========
figure                               dcmp 1.2    dcmp 1.3    eco 1.2     eco 1.3
==================================== =========== =========== =========== ===========
setup slack, func, SS / TT / FF (ps) +64.1 /     +43.4 /     +63.2 /     +48.0 /
                                     +286.0 /    +227.0 /    +279.4 /    +227.9 /
                                     +351.2      +333.2      +347.0      +333.6
hold slack, func and shift, FF       +8.7 ps     +6.7 ps     +8.4 ps     +6.9 ps
setup slack, shift, SS               +4.92 ns    +4.92 ns    +4.92 ns    +4.92 ns
into the pointer registers, lanes    126.1,      142.9,      126.7,      143.3,
0 to 3 (ps)                          157.3,      140.0,      154.5,      141.5,
                                     87.5,       137.8,      86.4,       60.9,
                                     114.8       119.5       115.4       118.0
SRAM-launched / into the SRAMs (ps)  +156.7 /    +140.9 /    +156.0 /    +141.1 /
                                     +89.5       +57.5       +90.0       +56.6
expander close decision              +64.1 ps    +109.6 ps   +63.2 ps    +109.5 ps
table halves' clock-gate enables     +352.1 ps   +249.2 ps   +65.3 ps    +114.5 ps
``m_axis_tready`` fan-out            +206.7 ps   +43.4 ps    +207.7 ps   +48.0 ps
clock latency clk, SS                260.5 ps    273.8 ps    260.6 ps    273.5 ps
clock skew, port register skew (ps)  38.8, 11.4  30.2, 17.7  39.5, 11.4  29.9, 17.8
cells, logic / placed                47,934 /    47,934 /    47,416 /    47,416 /
                                     58,074      58,324      58,093      58,349
ECO cells added / moved              none        none        207 / 0     216 / 0
static IR drop, VDD                  1.27%       1.26%       1.27%       1.26%
power at TT, workload                103.1 mW    103.1 mW    103.1 mW    103.1 mW
==================================== =========== =========== =========== ===========

The worst setup path of both pooled levels is now the egress ready
fan-out, ``m_axis_tready`` into the enable of clock gate ``clockgate$_136``,
an input path that has 625 ps of the cycle outside the block. Sign-off's
path on the base::

    0.6250    0.9236 v input external delay
    0.0333    0.9628 v hold10312/Y (HB1xp67_ASAP7_75t_R)
    0.0672    1.0299 v input46/Y (HB2xp67_ASAP7_75t_R)
    0.0938    1.1237 v hold8201/Y (HB3xp67_ASAP7_75t_R)
    ...
    0.0542    1.2972 ^ rebuffer2506/Y (BUFx6f_ASAP7_75t_R)
              1.3026   data arrival time
              0.0434   slack (MET)

Three delay cells, the port buffer resized to one of them, take 195 ps of
it. The hold repair put them there for the fast corner, where the port's
input delay is 0, as on the speed grade's path of the same name. It passes, and we did not trade
that hold margin for setup. The
worst hold path is flop to flop in the ingress header register, a scan
path, on both. The mutant draw on the base and ECO RTL caught 28 of 30
(93.3%) and 20 of 20 in control logic, as before.

Release runs and hand-off
-------------------------

``make handoff`` in the same clone built and checked the views of the
three levels in 6.1 minutes, beside the sign-off runs, and every check
passed, the pin order against ``doc/pin_order.csv`` among them. ``clk``
to ``m_axis_tvalid`` in the views, late and early at slow, typical and
fast:

======== ============================== ==============================
level    late (ps)                      early (ps)
======== ============================== ==============================
dcmp     549.7 / 399.9 / 315.6          410.6 / 298.1 / 235.3
dcmp_eco 548.6 / 399.1 / 314.9          410.4 / 297.9 / 235.1
dcmp_900 511.1 / 371.9 / 293.6          418.2 / 300.9 / 234.3
======== ============================== ==============================

In the same clone, with the record that the run wrote, ``signoff run
--release`` ran on each level, five cores each. All three gave ``SIGNOFF
PASS``: ``dcmp`` with 29 checks passed, ``dcmp_eco`` and ``dcmp_900``
with 30, lock and record among them. The ECO revision's first release run
was stopped by the kernel's out-of-memory killer after its ``rtl`` check
(``rc 137``): a trial of the metal change (``make m1-trial``, four
processes) ran beside the three sign-off runs, which peak at about 10 GB
each. It was run again alone, beside the other two, and passed. Its run
ended::

    PASS  frozen       6 of 6 items passed, 437 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS dcmp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The speed grade's run passed frozen (3 of 3), slack (42 of 42), ir, drc,
goals and record (22 of 22).

CI
--

``.ci/run`` with an empty HOME in a clean clone of commit 0992156, beside
the release run's layout stages, gave 14 passed and 0 failed in 1,301 s
(21.7 minutes). The two new steps run the metal revision's bench and
sign-off's early checks on its synthesized netlist. A second run in a
clean clone of commit e036bde, whose changes after 0992156 are records and
own-check scripts, beside the ECO revision's release run, gave 14 passed
and 0 failed in 1,258 s (21.0 minutes). A third, in a clean clone of
commit 2419f89 (records only after e036bde) on an otherwise idle machine,
gave 14 passed and 0 failed in 1,197 s (20.0 minutes), against 15.7
minutes for release 1.2's twelve steps. The metal revision's two steps and
the longer bench (the new mutant and metal tests) make the difference.

What is open
------------

Nothing of the three levels' sign-off is open. The metal revision's
layout (release 1.4) has not started. The README lists the other open
items.
