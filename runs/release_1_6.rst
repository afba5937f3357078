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
tree, and the four-lane levels' worst path is again the ``m_axis_tready``
fan-out.

Metal stage on the new ECO layout
---------------------------------

The ECO script on the new base added 261 cells and 13 by repair and moved
6 (280 of the 400 allowed). The metal trial then gave a patch of 70 cells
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
