Sign-off of the frozen base revision
====================================

``make gds`` rebuilt the frozen RTL at S = 191.16 um (commit 6541b43, the
same layout as the trial at that side, figure for figure), and
``signoff run signoff/dcmp.toml --record`` judged it in 32.6 min on 8
cores. Verdict ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna
(ASAP7 has no antenna rules), rebuilt, levels and faults had nothing to
judge. The run wrote ``runs/signoff.csv``.

Against the first sign-off run (``first_signoff.rst``), the structure,
crossings, electrical and drc checks now pass after the fixes recorded
there.

==================================== ==================== ===================
figure                               first run, 178.2 um  this run, 191.16 um
==================================== ==================== ===================
setup slack, func, SS                +40.7 ps             +56.9 ps
setup slack, func, TT                +269.5 ps            +282.0 ps
hold slack, func and shift, FF       +7.3 ps              +7.9 ps
setup slack, shift, SS               +4.41 ns             +4.92 ns
clock skew / latency, clk, SS        27.9 / 260 ps        33.2 / 262 ps
port registers from the mean         11.4 ps              17.0 ps
clock-pin slew, typical              25.8 ps              26.9 ps
power at TT, workload                103.1 mW             103.1 mW
static IR drop                       0.92%                1.26% (8.9 mV)
DRC markers beyond stock blocks      3,550                0
router markers                       0                    0
slew misses                          11                   0
logic cells / placed cells           49,058 / 57,908      47,934 / 57,115
lines / branches covered                                  98.1% / 97.4%
mutants caught, all / control                             90% / 100%
==================================== ==================== ===================

Report lines of this run::

  PASS  slack        42 of 42 items passed, 514 s
  PASS  electrical   13 of 13 items passed, 511 s
  PASS  crossings    5 of 5 items passed, 1247 s
  PASS  clocks       16 of 16 items passed, 1366 s
  PASS  ir           2 of 2 items passed, 1602 s
  PASS  drc          3 of 3 items passed, 1846 s
  PASS  mutants      2 of 2 items passed, 1938 s
  SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that rest on the SRAMs' typical-only views (paths into and out
of the macros, their 90.4 mW of the power) are estimates.

The project's own checks (``make checks CHECK_STAGE=final``, 6.2 min) on
the same layout::

  scan_shift: PASS 16 chains, 11112 of 11112 scan flops traced, clk chains 731 to 732 flops,
              4712 bits compared, 0 mismatches, 988 shift cycles
  xprop_reset: PASS both resets 80.0 ns from an all-X start, 6 control outputs watched for
              400.0 ns after release: none X or Z
  utilization: PASS 51.67% of the free area (9184.6 of 17775.9 um2), notch empty
  slvt_share: PASS 3.8% SLVT (2175 of 57115 standard cells), limit 25%
  clock_tree: PASS 2 clocks at 2 corners reported (extracted parasitics); no clock-path slew
              limit in the constraints

  clock     corner  sinks  insertion min/mean/max ps  skew ps  macros from mean ps
  apb_pclk  slow      142             88.3/94.7/95.8      7.5                    -
  clk       slow    10994          250.0/260.7/284.3     34.3          -4.0..+30.9
  clk       fast    10994          138.5/148.5/165.8     27.3          +1.4..+21.8

Sign-off's own utilization figure (52.98%) counts taps and macros over the
core, where the project's script counts standard cells over the L's free
area, which is the specification's measure.

Repeat from a clean checkout
----------------------------

``make signoff`` was run again in a fresh clone of commit 18418b4 (the
frozen design plus one more directed bench case), after ``.ci/run`` had
passed there with an empty home folder (6 passed, 0 failed). It rebuilt the
layout, which came out the same, and ended with::

  SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` and
passed, and the five project checks passed with the figures above.
