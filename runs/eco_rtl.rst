ECO revision, RTL
=================

The ECO revision's RTL is the patch in ``eco/`` on a copy of ``rtl/``
(``make eco-rtl``). We simulated it and the base RTL in Verilator on
directed streams built with the reference model, checked from inside the
design (every table write against the address registers, every load
writing each symbol-table word of its half exactly once in both macros,
egress beats and core registers against the model), and measured each
lane's gap and stall cycles per tensor. That bench and its streams stay in
the build folder; the committed ECO runs are the testbench's.

The first handshake dropped the stall after the second write of every
beat. It cost a decoding lane exactly four cycles a beat, but the loader
then took a beat every seven cycles, and for four tensors of 512 granules
a lane with 320-symbol tables (9-bit codes) the four loads outlasted the
decode held in the input buffers. The gap between tensors was 20 to 84
cycles, and lane 3 lost only 20 cycles to stalls because most of its table
went in after it had finished. Keeping the stall up across a lane's beats
costs two cycles a table and hides the load.

Figures with ``s_axis_tvalid`` and ``m_axis_tready`` high, five literal
tensors of 4,096 granules (``S`` = 1,024 a lane), new tables for every
tensor, commit d931949:

============================= ========== ========== ========== ==========
figure                        base L=20  ECO L=20   base L=1   ECO L=1
============================= ========== ========== ========== ==========
gap between tensors (cycles)  347        6          43         6
stall cycles a lane a tensor  0          86         0          10
symbols a cycle, next loading 8.000      7.835      8.000      7.981
tensor period at the egress   4,443      4,188      4,139      4,112
PERF_LOAD over the stream     3,540      1,732      4,228      212
============================= ========== ========== ========== ==========

All figures match the specification's formulas. The same streams pass with
the egress ready at 50% and 30% ingress gaps, and with the ready at 15%.
With 90% ingress gaps the lanes run dry before the tables arrive, so no
load overlaps a decode there, and the cost of a pause between a table's
beats (up to three cycles) is derived, not measured.

The review cases of the ECO group (``design_review.rst``) ran on their own
streams and all passed. Three changes to the patched table port were each
seen to fail:

============================== ======================= ==================================
change                         stream                  result
============================== ======================= ==================================
stall term tied to 0           four 320-symbol tensors loads retire with 74 of 80 words
                               of mixed tokens         and 3 of 4 length groups written
grant and stall ignore the     T1 long, T2 short, T3   T2 decoded with T3's table, egress
loaded flag                                            beat 256 differs
start waits on ``hold``, not   tlast on lane 1's       lane 3 flips before the abort walk,
on the flag                    counts beat, lane 3     its flag stays set, the stream
                               idle                    stops (time-out)
============================== ======================= ==================================

Synthesis of the copy (``make synth DESIGN_JSON=design_eco.json
BUILD=build/dcmp_eco THREADS=4``) gave 47,496 cells and 11,118 flops,
against 48,015 and 11,116 for the base. The four loaded flags are on
``clk`` and the two ``own_lane`` flops of the loader are gone. The worst
synthesis estimate (-1,471 ps) is the loader's offset adder into the table
flops, which the patch does not touch (base -1,376 ps on the loader's
``over`` flop). The layout ECO is not built, so the ECO's placed timing is
not known.

Review cases E8 to E15
----------------------

The findings of the independent review of the plan were worked through
the patched RTL and run as directed checks on the same build-folder bench,
extended with a source that holds ``s_axis_tvalid`` low for a set number
of cycles before each table beat of one tensor, a periodic egress ready,
and probes for the cycle each error bit is set. Three more checks run from
inside: no loader step without its write, no write with a valid address
register, and a count of writes made while a pair of the active half sits
in the index stage, with the grant refused in the next cycle. The streams
are 320-symbol tables (64 symbols of 8 bits, 256 of 9) unless noted, and
every run also compares egress beats and registers with the model.

====================== =============================== ================================== ==================================
check                  stream                          ECO revision                       base revision
====================== =============================== ================================== ==================================
f1_list_gap, 4, 5 or   T1 4,096 INT8 literal granules, 4 to 10 writes a lane with a pair  pass, no such write
7 idle cycles before   T2 2,048, T3 256 (16-symbol     in the index stage (none in lane 3
each of T2's table     tables)                         at 7), each followed by one
beats                                                  refused cycle, pass
f1_list_gap, 0 to 3,   same                            no such write, pass                pass
6 or 8 idle cycles
f1_credit, ready low   T1 4,096 granules of mixed      one such write in lane 3, pass     pass
1 of 4 and 5 of 16     tokens, T2 2,048, T3 256
f3_start_wait          T1 4,096, T2 4 (16-symbol),     lane 0 gap before T2 89 cycles,    lane 0 gap 42
                       T3 1,024, T4 64                 83 of them with the lane decoding
f4_event_order         T1 2,048 with a CODE fault 8    TABLE and lane 1 at cycle 2198,    CODE and lane 1 at 2481,
                       tokens before lane 1's end, T2  CODE at 2567                       TABLE at 2654
                       256 with lane 1 over-subscribed
f2_abort_walk          T1 4,096, T2 cut by tlast on    T1 stops 86, 8, 3, 3 cycles        no stop
                       lane 1's counts beat, T3 256    (lanes 0 to 3)
====================== =============================== ================================== ==================================

Every run of these streams, and of the earlier ECO streams, passes with
the egress ready high, at 50% with 30% ingress gaps, and at 15%. In
``eco_throughput_320`` PERF_CYCLES reads 20,824 against 20,480 for the
base, 344 more for four tensors whose next tables load during them, which
is 86 a tensor and not 86 a table. Lane ``l``'s flag is set ``87 (l + 1) -
3`` cycles after the first write of lane 0's counts beat, and lane 3's
last pair came 194 cycles after its flag. With T2's table beats offered one
every 5 cycles the decoding lanes stopped 12 cycles more over the 20
pauses of a table (0.6 a pause), and one every 9 cycles 60 more (3 a
pause), within the specified three.

The new checks were each seen to fail on a changed copy of the table
port. With the grant's address-register term removed, ``f1_list_gap`` at
4 idle cycles stops on ``a table write meets a lookup in the address
registers`` at cycle 4135. With the stall term tied to 0, ``eco_overlap``
with the egress ready at 50% reports ``loader steps a beat without its
write`` 15 times, loads of 73 to 79 of 80 words and a time-out.

The grant refusal after a write in the index stage is the only behaviour
that departs from the plan. It costs nothing, because the refused cycle
would otherwise have been spent waiting for the address registers, so
the patch keeps the grant as it is and only its comment changed. The
committed bench has no source that paces single beats, so these streams
are not yet among its runs. The ECO layout is not built, so the scan and
reset simulations of the ECO netlist (E13) and the cell count against the
400-cell limit (E12) are still open.

After the comment change the copy was synthesized again (``make synth
DESIGN_JSON=design_eco.json BUILD=build/dcmp_eco THREADS=4``): 47,496
cells and 11,118 flops, unchanged, against 48,015 and 11,116 for the
base. The twelve bench runs pass on the ECO copy (built with
``DCMP_ECO``) and on the base RTL.
