Hold margin at the SRAM pins
============================

In release 1.0 the worst hold path of both revisions ended on an SRAM
input pin: lane 3's first output buffer, ``g_lane[3].u_ob0.u_mem/wd_in[0]``,
at +3.2 ps at FF in both modes. The macros have one typical Liberty view,
whose hold time is a flat 50 ps, and the layout flow repaired hold to 5 ps
in its own view. Sign-off's extraction and timer gave that path 2.5 ps
less than the flow, where the 5 ps margin had been set for a 1 ps
difference on the first routed trial. Setup into and out of the SRAMs
already had a margin taken from the kit's flops (``macro_derate.rst``),
hold had none.

What the kit says
-----------------

``flow/kit_hold.py`` reads the hold tables (``hold_rising``) of the kit's
flops at typical and at FF. At the table point where the typical hold is
largest, which is the case that a flat 50 ps resembles, FF needs 0.61 to
0.81 of it. FF needs more than typical only at points where the typical
hold is at most 14.3 ps, mostly negative values that grow towards zero at
the slowest data slew::

    cell                   pin edge  TT max FF there  ratio points FF>TT TT max there
    DFFHQNx1_ASAP7_75t_R   D   fall    49.9     31.7   0.63           10          9.6
    SDFHx1_ASAP7_75t_R     D   fall    40.0     24.2   0.61           20          5.5
    SDFHx1_ASAP7_75t_R     SI  fall    43.2     27.6   0.64           14          8.5
    DFFHQNx1_ASAP7_75t_L   D   fall    29.8     22.3   0.75            5         14.3
    SDFHx1_ASAP7_75t_L     D   fall    18.7     15.3   0.81           28         10.0
    SDFHx1_ASAP7_75t_L     SI  fall    22.5     15.2   0.68            9          9.7

So the kit gives no reason to raise the macros' hold at FF, and the
typical 50 ps is kept as the conservative figure. Only the difference
between the flow's timing and sign-off's needs a margin.

Flow against sign-off
---------------------

``make timing-tables`` (``flow/timing_tables.tcl``) times a finished
layout as the flow does and writes the hold slack of every endpoint at
FF. ``flow/hold_gap.py`` sets it beside sign-off's slack of the same
endpoint. On the 1.0 base layout (commit 2028f0f, sign-off run of
``final_signoff.rst``), in ``func`` mode:

=============================== ====== ========= ======== ========
endpoints, sign-off slack       count  mean gap  95th     largest
=============================== ====== ========= ======== ========
SRAM pins under 20 ps           21     1.6 ps    3.6 ps   4.2 ps
SRAM pins under 40 ps           770    2.0 ps    4.0 ps   6.7 ps
flop pins under 20 ps           2,556  0.6 ps    1.3 ps   7.9 ps
=============================== ====== ========= ======== ========

The gap is the flow's slack less sign-off's, so the flow is the more
optimistic of the two at SRAM pins by 2 ps on average and by up to 6.7 ps.
The ECO layout of 1.0 gave the same picture (775 SRAM pins under 40 ps,
largest gap 6.4 ps). At flop pins the 5 ps repair margin covers all but a
few outliers, and the worst flop endpoint at sign-off was +8.1 ps.

Fix
---

The stages after the clock tree (clock tree, routing, finishing and the
ECO) now scale the macros' hold checks by ``MACRO_HOLD_DERATE`` = 1.14,
which is 7 ps on the 50 ps, the largest gap above rounded up
(``flow/backend.tcl``, ``flow/backend.mk``). The derate is an early
``-cell_check`` derate on the macros' library cells, so it moves only the
hold checks at SRAM pins. Flop checks and the setup margin are unchanged,
and sign-off and the hand-off views keep the constraints' own figures.
Placement does not repair hold, so its stage and its stamp are untouched.

A test on the 1.0 layout showed the check going from 50.0 to 54.0 ps at a
derate of 1.08 on ``wd_in[0]``, with the setup check and the flops' hold
checks unchanged.

Result
------

The base was rebuilt from the clock tree at commit d5b439e (8 threads). Hold
repair after the clock tree inserted 2,041 buffers, against 1,959 in 1.0,
and the cell area grew from 9,225 to 9,240 um2 (utilization 51.98%, from
51.90%). Global route had no overflow and the router no violation.

``signoff run --only slack`` on that layout (not recorded) and the clean
clone's ``make signoff`` of commit 21c9886, which built the same base
layout, gave the same figures:

=================================== ======================= =======================
worst hold at FF, sign-off,         1.0 (2028f0f)           21c9886
func and shift
=================================== ======================= =======================
SRAM pin, base                      +3.2 ps (lane 3 OB0     +12.5 ps (lane 1 OB0
                                    ``wd_in[0]``)           ``wd_in[5]``)
flop pin, base                      +8.1 ps (``u_apb``      +8.7 ps (lane 1
                                    ``request_data[11]``)   ``read_pad`` SI)
SRAM pin, ECO                       +3.2 ps                 +12.5 ps
flop pin, ECO                       +8.1 ps                 +8.4 ps
setup at SS, base                   +68.3 ps                +64.1 ps
=================================== ======================= =======================

With the derate the flow is now more cautious than sign-off at the SRAM
pins (by 5.7 ps on average over the two SRAM pins under 20 ps), so every
SRAM pin keeps more than the flow's 5 ps repair margin at sign-off. The
thinnest hold margin of the block is now at a flop, as the repair margin
intends. The figures of release 1.1 are in ``release_1_1.rst``.
