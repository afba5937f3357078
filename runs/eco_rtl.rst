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
tensor, commit 35a84f9:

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
