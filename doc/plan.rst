dcmp implementation plan
========================

dcmp is the lossless tensor decompressor that sits in the read path of
each DMA engine of the inference accelerator, sixteen copies to a chip. It
takes compressed tensors on a 256-bit AXI4-Stream, decodes canonical
Huffman codes in four lanes, expands zero runs, regroups BF16 and FP8
blocks and sends the tensor on a 256-bit AXI4-Stream. It is one flat
partition in ASAP7, closed at 800 MHz at the slow corner (SS, 0.63 V,
100 C) on an L-shaped outline, with twenty SRAM macros. What is seen at
the ports and registers is specified in the *dcmp interface
specification*, and the review of this plan is kept in *Design review*.

Units and pipeline
------------------

================== ================== ====== =====================================================
unit               module             copies what it does
================== ================== ====== =====================================================
ingress            dcmp_ingress       1      skid-registers the stream, checks the header beat,
                                             frames the tensor, sends table beats to the loader,
                                             writes descriptors and segment words into the lanes'
                                             input buffers
table loader       dcmp_loader        1      computes first code, base index and 13-bit limit per
                                             length, checks each table, writes the lane's table
                                             flops and both symbol-table macros
decode lane        dcmp_decode_lane   LANES  input-buffer read, window, decode loop, index stage,
                                             symbol lookup, checks, token link
table port         dcmp_table_port    LANES  shares the symbol-table macros between loader and
                                             lane, holds the active half, makes the table stall
expander           dcmp_expander      LANES  token FIFO, zero-run expansion, byte packer,
                                             ping-pong output buffers
regrouper          dcmp_regroup       LANES  reads a full output buffer, re-interleaves BF16 and
                                             FP8 blocks
egress merge       dcmp_egress        1      one granule a lane into each 256-bit beat, tlast,
                                             output skid
APB block          dcmp_apb           1      registers, status, counters, interrupt, the only
                                             crossing between the clocks
================== ================== ====== =====================================================

The lane pipeline runs as follows. The lane reads its input buffer ahead
of the decoder, holding the next descriptor and the next two words, and
feeds a 128-bit window. The decode loop takes the window at the bit
pointer, finds the first code's length with one canonical decoder and the
second code's length with twelve speculative decoders at offsets 1 to 12,
and advances the pointer by the sum, all in one cycle. The index stage
adds the base index to the code's offset from the first code of its
length. Each symbol table has an address register at its pins, and the
read word goes through an entry select into the token pair register. The
pair crosses to the expander over a link with credit return. The expander
emits up to 8 bytes a cycle, the zeros left from earlier runs first and
then the head token pair whole when it fits, and writes each byte straight
to its place in a granule of one of two output buffers, while the
regrouper reads the other one. The egress merge
takes granules from the lanes in turn, four to a beat, which at four lanes
is one from each lane and at three lanes takes two from one lane.

The decode loop
~~~~~~~~~~~~~~~

The bit-pointer advance is the one path that can't be pipelined, because
the second code's position depends on the first code's length. We keep it
inside the period with these rules.

* The 24 bits at the pointer are held in their own register, in four
  copies by load group (decoders 0 to 3, 4 to 7, 8 to 12, and the pair
  stage). The thirteen decoders read that register directly, so the
  shifter is not in the loop.
* The 88-position shifter runs beside the decoders, from the pointer, the
  window and the prefetched word, and finds the 24 bits that follow. The
  next value of the bit register is a select of those 48 bits by the first
  length and then by the second length.
* The window refill is decided from the pointer register at the start of
  the cycle. When the pointer is 64 or more the window moves by one word
  and 64 is taken off, so the refill select is not in the loop.
* The pointer candidates (pointer plus 2 to 24) are added in parallel with
  the decoders from a copy of the pointer register, and the two lengths
  only select among them.
* The advance enable comes only from registers: prefetch level, token
  credits, remaining tokens, remaining words and the table stall term.

The plan first had the shifter inside the loop (pointer, shifter,
decoders, selects, pointer). Synthesized alone at SS that gave 80 ps of
slack, with the shifter outputs driving about 90 pins each, so we moved
the shifter beside the decoders (434 ps of slack, see ``runs/``).

The remaining token count decides whether one or two tokens retire in the
last cycle of a segment. The remaining word count waives the refill once
the segment's last word is in the window, so a lane never waits for a word
beyond its segment. The descriptor and the next segment's first two words
are read ahead while the current segment decodes, and the window switches
to them at the segment's last pair with no bubble.

Table halves
~~~~~~~~~~~~

Each lane holds two tables, and each table half has its own flops and its
own half of each symbol-table macro (words 0 to 127 and 128 to 255). For
each length the flops hold the left-justified limit in its meaningful
bits (13 at length 12, because a complete code's last limit is 4096) and
a 9-bit offset, the base index less the first code, so that the index is
the code plus the offset. That is 198 flops a half, where first
code, base and limit at full width would take 408. A half bit travels with each token pair through the index stage
and both address registers, and each stage reads its flops and macro half
by its own bit. A half is handed back to the loader only when no valid
stage carries it. In the base revision the loader writes a lane's idle
half only while the lane is idle.

Errors
~~~~~~

Only a bad header beat drops a tensor. It is checked before anything is
written. A fault in a lane's table, chunk field or codes is a lane error,
and the lane fills the rest of its share of the tensor with zeros, so the
egress framing always holds. A late tlast only drops the extra beats, and
an early tlast ends every lane's share with zeros. The ingress checks a
chunk header's fields when it takes the beat but writes the verdict into
the lane's descriptor, so the lane reports it in stream order.
The ingress derives each chunk's granule count from the tensor length, so
a bad granule field in a chunk header can't shift a lane against the
others. The header beat carries each lane's symbol count, so a corrupt
count in a lane's table can't lose the position of the next lane's table.
After an early tlast the ingress pads open segments with zero words and
tells each lane where the padding starts, so that padding never decodes as
data.

Budgets
~~~~~~~

=============================== ============================== =====================================
figure                          budget                         basis
=============================== ============================== =====================================
decode loop                     about 1,040 ps of logic        1,250 ps less 30 ps uncertainty and about
                                                               35 ps of setup leaves 1,185 ps for the
                                                               launch path, which is derated 5% late,
                                                               so 1,128 ps less the scan flop's 85 ps
                                                               from clock to output
literal throughput              at least 7.9 symbols a cycle   8 a cycle at four lanes, so at most
                                                               about 1% of cycles may be lost
zero-run throughput             at least 31 bytes a cycle      32 a cycle at four lanes, so at most 4
                                                               lost cycles in each 128-granule buffer
egress ready path               about 540 ps                   1,250 ps less the 625 ps input delay,
                                                               uncertainty and setup
=============================== ============================== =====================================

The first synthesis counted the cells for both lane counts, and four lanes
come nearest the planned 50,000.

====== ========== ====== =========== ===================
LANES  cells      flops  clock gates cell area (synthesis)
====== ========== ====== =========== ===================
4      48,122     11,116 1,128       7,045 um2
3      37,899      9,061   919       5,590 um2
====== ========== ====== =========== ===================

Memories
--------

=============== ================== ================ ======== ===== ========================
group           macro              size (um)        per lane total wrapper
=============== ================== ================ ======== ===== ========================
input buffer    fakeregfile_128x64 8.36 x 33.6      1        4     dcmp_sram_1r1w_128x64
symbol table    fakeram_256x64     16.72 x 42.0     2        8     dcmp_sram_1rw_256x64
output buffer   fakeram7_128x64    16.72 x 21.6     2        8     dcmp_sram_1rw_128x64
=============== ================== ================ ======== ===== ========================

The macros take 9,631 um2. Their pins sit on one vertical edge on M4 (west
in R0). Only R0 and MY are used. Each macro is placed at a height where its
pins lie on the 48 nm M4 tracks, since the 0.27 um rows leave them off
track, and the two symbol tables of a lane stand 0.216 um apart, back to
back. The kit's input-buffer abstract runs its M4 supply rails 24 nm from
the signal pins, closer than the M4 spacing rule, so the flow reads a copy
written at build time with the rails pulled in to 0.1 um, where the
abstract's own M4 obstruction starts. The platform ships typical-only Liberty
for them and models that don't match every pin, so the project has its
own models in ``sim/macros``, and their timing carries a 10% derate. The
layout stages time the macros' arcs with the kit's flops' spread from
typical to the corners instead (1.47 late, 0.72 early), so that the layout
keeps a margin beyond the 10% that sign-off judges. Figures that rest on
these views are estimates.

An input buffer holds 128 words. A segment is at most 96 words plus its
descriptor, and every lane holds its whole segment of chunk ``n`` before
any word of chunk ``n + 1`` arrives, so the egress merge can always drain
chunk ``n`` and the lanes can't deadlock.

Clocks, resets and modes
------------------------

========= =========== ======= ======= ============================================
clock     port        func    shift   domain
========= =========== ======= ======= ============================================
clk       clk         1.25 ns 10 ns   everything but the APB slave
apb_pclk  apb_pclk    10 ns   10 ns   APB slave, APB-domain registers, irq
========= =========== ======= ======= ============================================

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 8 ps
for hold in both modes, with 5% OCV derates on cells and nets. The only
crossing is inside ``dcmp_apb``. Core-domain registers are reached by a
four-phase request and acknowledge handshake through two-flop
synchronizers, with address and data held steady while the request is
high (the scheme of *Verification of a Floating-Point Coprocessor and Its
Composition with a Central Processing Unit*, section 3.2). The error bits
are sticky levels and each is synchronized alone into the APB domain for
the interrupt. Each crossing has a ``set_max_delay -ignore_clock_latency``
bound of one core period and no hold check.

Each reset is synchronized in its own domain by ``dcmp_reset_sync``, the
only registers with an asynchronous clear, because ASAP7's scan flops have
none. In test mode the synchronizer is bypassed. The synchronized reset is
ORed into every hand-placed clock-gate enable, and ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` are ANDed with the synchronizer
output so that they fall as soon as a reset is asserted. Each reset must
be held for 8 cycles of both clocks (80 ns). That covers the two
synchronizer stages, the handshake's request and acknowledge synchronizers
in the other domain, and one cycle for every synchronously reset register.

Modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(both 1, both clocks at 100 MHz). Clock gates use the ASAP7 ICG behind
``dcmp_clock_gate`` with the test enable on ``scan_en``. Full scan uses 16
chains: 0 to 14 on ``clk``, balanced within 5%, and 15 on ``apb_pclk``,
stitched by location after the first global placement. No chain ends on
a synchronizer's first stage.

Floorplan
---------

The outline is a square of side ``S`` with its north-east quarter removed,
where the DMA descriptor queue's SRAM cluster sits. The notch carries no
cells, wires or pins on any layer.

::

  y=S   +---------------------------------+
        | IB |   decode   | ST0 | ST1 | b |  lane 3
        | IB |   decode   | ST0 | ST1 | b |  lane 2
  y=S/2 +---------------------------------+-------------------------------+
        | IB |   decode   | ST0 | ST1 | b |  OB OB      OB OB   (row 1)   |
        |    |            |     |     |   |  expanders, regroupers,      | egress
        | IB |   decode   | ST0 | ST1 | b |  OB OB      OB OB   (row 0)   |
  y=0   +---------------------------------+-------------------------------+
        x=0  ingress pins               x=S/2                          x=S

Data flows west to east. Ingress pins on the west edge cross over the
input-buffer column on M6. Each lane owns a band of height ``S/4`` in the
west arm: input buffer (MY, pins east), decode channel, ST0 (R0, pins
west into the decode channel) and ST1 (MY, pins east into the back
channel). Only 9-bit symbols and 8-bit addresses cross the symbol-table
columns while decoding. The token pair, about 20 bits a lane, is the
narrowest point of the data flow, and it is where traffic passes under
the notch into the east arm. The east arm holds the eight output buffers
in two rows of four, each lane's pair facing one channel (MY, channel,
R0), with the expanders and regroupers at those channels, and the merge,
the egress registers and the APB block in the band between the rows.

Sizes
~~~~~

The utilization target is 52% of the free area, which is the L's area
``3 S^2 / 4`` less the macros' 9,631 um2. For a standard-cell area ``A``
the side is

.. math:: S = \sqrt{\tfrac{4}{3}\,(A / 0.52 + 9631)}

so the first estimate of 6,500 um2 gives 171.8 um, and each 1% of cell area
moves ``S`` by about 0.5 um.
The first synthesis gave 7,320 um2 and a side of 177.8 um. A layout routed
at 178.2 um had 9,234 um2 of standard cells (taps, port buffers, hold
buffers and repair), so at RTL freeze, commit 35ef76e, the side was fixed
at 191.16 um. There the free area is 17,776 um2 and the routed layout's
standard cells take 9,185 um2, which is 51.7% (*Sign-off pass* in
``runs/``). The 9,234 um2 of the smaller layout would be 51.9% of it. Four symbol tables stacked in one column take
168 um, so the column needs ``S`` of at least 170 um. The output-buffer
rows are four macros of 16.72 um and two channels wide (about 80 um) and
fit down to ``S`` of about 160 um.

Pins
~~~~

The west edge carries ``clk``, ``rst_n`` and the 259 ingress pins, 0.72 um
apart on average. The short east edge (``S/2``) carries the 259 egress
pins, 0.35 um apart on average (0.30 to 0.40 um, six to eight M4 tracks).
The short north edge carries the APB, interrupt and test pins (118),
0.78 um apart on average. These are the spacings of the pins in the
routed layout at ``S`` = 191.16 um. The floorplan
places them from the list that ``flow/pin_order.py`` writes, and the pins
of the layout are tabled in ``doc/pin_order.csv``.

Power grid
----------

M1 and M2 rails follow the rows. M5 and M6 straps cover the core and run
over the macros' M4 supply pins. M7 carries only via stacks, and an M8 and
M9 mesh forms the block's supply pins. Signal routing stays on M1 to M7.
The static drop limit is 3% of the supply per rail at the typical corner,
with each SRAM counted at 1.8 mW, so at 0.7 V the budget is 21 mV. The
first power estimate is about 60 mW at TT, 36 mW of it in the SRAMs.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge. The tree is built from
the registers up, with the SRAM clock pins balanced to the register tree,
and port registers within 5% of the period of the mean arrival (62 ps).

ECO
---

The base revision reloads a table half only while its lane is idle. The
ECO revision lets the loader fill the idle half while the lane decodes,
stalls the lane on each write cycle, adds one flop per lane that marks
the idle half as loaded, and stalls decode at a tensor boundary until that
flop is set. The change lies in ``dcmp_table_port``, beside the symbol
tables, at about 100 gates and four flops. The ECO is a script on the
routed base database, with macros, pins and the clock tree frozen and at
most 400 cells added or moved, and its RTL change is a patch in ``eco/``
that the build applies to a copy of ``rtl/``. The base RTL stays as it is,
so that the base database can always be rebuilt.

Handshake between loader and lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol lookup that the decode loop starts in cycle ``t`` is in the index
stage at ``t + 1`` and in the address registers beside the macros at
``t + 2``, and neither stage can stall. A write that takes the macro port
in cycle ``w`` therefore needs the loop stopped at ``w - 2``, and a stall
decoded from the write itself would come two stages late and would put a
combinational path from loader to the loop's advance enable. We keep every
new control term a register and work ahead of the write.

* The table port's ``hold`` register, which in the base revision follows
  the loader's request, becomes the lane's stall term. It follows the
  request one cycle later, but only while the lane's loaded flag is clear.
* The grant needs ``hold``, a clear loaded flag, empty address registers
  and no pair of the idle half in flight. It does not wait for an empty
  index stage, so a write can go in while a pair of the active half is
  there. That pair reaches the address registers in the next cycle, the
  grant is refused for that cycle, and the pair reads the macro alone.
  This happens when the loop advanced in the cycle before ``hold`` rose
  but not in the cycle before that, as after a one-cycle gap in the
  loader's beats or a credit that returns just before the request. With
  the loop stopped from ``hold``, the address registers are empty two
  cycles later and stay empty for as long as the request stays. The
  loader raises its registered ready after a beat's third write, by which
  ``hold`` has been up for at least two cycles, so the fourth write is
  always granted and a beat never retires without it. Waiting for an
  empty index stage as well would keep the grant steady but make such a
  beat one cycle later.
* The loader requests a lane only while it holds one of the lane's beats
  or its abort entry, not between beats as the base revision does. The
  lane therefore stops for runs of table writes, not for the whole load,
  and the table's beats still go in at one every four cycles. A table of
  ``B`` beats that follow each other costs the decoding lane ``4 B + 2``
  cycles.
* The loaded flag is set by the write that finishes a table (the last
  list beat's fourth write, or the abort walk's write) and cleared when
  the lane starts a tensor. The lane's start, which is also its table
  flip, waits on the flag, and nothing else waits on it.

We first dropped ``hold`` after the second write of every beat, once the
last two writes were sure to find the address registers empty. That costs
the lane exactly four cycles a beat, but the loader then takes a beat
every seven cycles, and for 320-symbol tables the four loads outlast the
decode that the input buffers hold ahead of the ingress. In a simulation
of tensors of 512 granules a lane following each other, the gap came to 20
to 84 cycles instead of 6 (*ECO revision, RTL* in ``runs/``), so we keep
``hold`` up across a lane's beats at the cost of two cycles a table.

With these rules a table that is loaded but not yet used is never
overwritten, a lane never starts with a half that is still being written,
and an abort walk that reaches an idle lane late still lands on the half
that the lane will use. The new flags sit on the ungated ``clk`` with the
other table port control registers, not on a half's clock gate or the
lane's own gate, which are closed when the flag must change.

At a tensor start the order is fixed. In the cycle in which the lane
starts (``tab_flip``), ``active`` toggles at the clock edge and the loaded
flag is cleared. If the loader already waits with the lane's next beat,
``hold`` rises at the same edge, and the first write is granted in that
next cycle, because no pair is in flight at a start. The lane takes its
first segment in that cycle and its first pair waits until the cycle
after the table's last write. The specification gives the gap in this
case.

In the base netlist the stall term is the constant 0, so synthesis folded
it out of the lane's advance enable and of the clock-gate enables behind
it. The ECO therefore touches the decode loop's enable fan-out in the
decode channel as well as the table port, although the new term itself
is a register output. The patch changes two modules, and a third changes
in the netlist only:

============================ ================================================
module                       what the ECO changes
============================ ================================================
``dcmp_table_port``, each    new register ``loaded``. ``ld_grant`` takes
lane                         ``~loaded`` in place of ``lane_idle``, the ``hold``
                             register's input becomes ``ld_request &
                             ~loaded_next``, ``tab_hold`` is driven from
                             ``~loaded`` instead of ``hold`` and ``tab_stall``
                             from ``hold`` instead of 0. The input ``lane_idle``
                             loses its load.
``dcmp_loader``              ``ld_request[3:0]`` loses the term ``own &
                             (own_lane == l)``, and the two ``own_lane`` flops
                             and their input logic go.
``dcmp_decode_lane``, each   no RTL change. ``advance`` gains the ``tab_stall``
lane                         term, and with it every enable that synthesis
                             built from ``advance`` (the pair stage's
                             ``d_valid``, the pointer, bit copies, token count,
                             credits and window shift). ``start_tensor``, and so
                             ``tab_flip``, reads the flag through ``tab_hold``.
============================ ================================================

In the routed base layout the loader's flops lie at x = 30 to 45 um and
y = 70 to 91 um, in the west arm's decode channel west of lane 1's ST0, and
each table port's ``hold`` and ``look_valid0`` flops lie beside its lane's
symbol tables (for lane 1 east of ST1, where that lane's decode loop is
placed). The ``ld_request`` nets run from there to the four table ports, so
the loader's part of the ECO is one place in lane 1's channel and the
table ports' parts are four places beside the symbol tables. The cells
that the layout ECO adds or moves are counted against the 400-cell limit
in the ECO's run records (``runs/eco.rst`` and ``runs/eco_loop.rst``);
release 1.1 adds 207 and moves none.

Each loaded flag is reset to 0 by the core reset (``rst``, the synchronized
``rst_n``), like ``hold`` and ``active``. The layout ECO swaps it to a
scan flop and stitches it into the existing ``clk`` chain that passes the
table port's control flops, and updates the chain lengths that the scan
check reads. The scan shift simulation and the four-state reset
simulation then run on the ECO netlist, as on the base one (both pass in
``runs/release_1_1.rst``). The two ``own_lane`` flops that the patch
removes are scan flops in the base layout, and the layout ECO closes
their chain over them. Where a chain reaches its next flop through a
buffer or inverter that also drives logic, a new flop cuts in after it. The gap between tensors and the throughput of both
revisions are derived in the *dcmp interface specification*, under
Throughput.

Speed grade
-----------

Some accelerators run their DMA engines' core clock at 900 MHz, so we
also build ``dcmp_900``: the ECO revision's function, implemented again
by the whole flow from synthesis with ``clk`` at 1.111 ns, at SS 0.63 V
100 C with the same OCV and uncertainties. It keeps the ports, pin order,
outline, macros and their places, power grid and scan plan of the 800 MHz
revisions, so it drops into the same slot of the chip. Every other target
stays: hold at FF in both modes, scan shift and APB at 100 MHz, the port
budgets of 500, 625 and 4,500 ps (the neighbours' delays do not shrink
with our clock), the 52% utilization band (at most about 9,330 um2 of
cells, 90 um2 above the released ECO layout), SLVT at most 25%, signal
routing on M1 to M7 and the throughput in cycles. Test ports in functional
mode get half the new period (555 ps). The static IR limit stays at 3%,
with each SRAM counted at 2.03 mW, its 1.8 mW scaled to 900 MHz. The RTL
is the patched copy that the ECO revision builds, and the 800 MHz levels
rebuild unchanged.

900 MHz takes 139 ps from every path. The flow repairs in its own view,
which carries the SRAM margins, so we set the gaps in that view. Timed at
1.111 ns, the released ECO layout is short by about 59 ps on the paths
into the pointer registers (lane 2), about 64 ps on SRAM-launched paths
and 93 ps into the input buffers' address pins, and about 90 ps on the
expander's close decision and on the table halves' clock-gate enables.
The egress ready path has least to spare in proportion: ``m_axis_tready``
arrives 625 ps into the cycle and loads the output register and its skid
entry in the same cycle, so the 540 ps that it had becomes about 400 ps.

The levers, cheapest first, since the area may grow by about 1% only:
Vt swaps, which keep the footprint (SLVT is 3.4% of the ECO layout's
cells); placement, with each lane's loop cells grouped beside its input
buffer and tables and the egress registers at the east pins; then sizing
and buffering, paid for by area recovered elsewhere; then copies of
registers of high fanout, such as the table port's ``active`` flop. An
RTL change for this level would need a written reason, live beside the
ECO's patch and keep the decode loop in one cycle. The flow's own
synthesis and repair at 1.111 ns closed the level with no lever of ours
(``runs/speed_grade.rst``).

Spare cells and the metal revision
----------------------------------

Once the base layers of the 800 MHz product are released, a change may
touch only metal and vias. We therefore put a pool of spare cells into
the base layers (release 1.3) and make the first change on them by metal
alone (``dcmp_m1``, release 1.4). The pool is created in the base's flow
after the first global placement (``flow/spare_pool.tcl``), so the ECO
revision inherits it from the routed base. The speed grade gets none,
because no metal revision is planned for it, and it rebuilds unchanged.

A cluster holds two NAND2, two NOR2, two inverters, a buffer, an AOI21,
an OAI21, an AO22, an XOR2 and one scan flop, all RVT. The kit has no
2:1 mux, so the AO22 and one of the inverters make one. Every gate input
is tied to a tie-low cell of the cluster, and a tie-high cell is left
open, so that a metal change can also reach a constant. Gate outputs stay
open. Gates and tie cells are dont_touch, and the metal stage lifts that
on each spare that it rewires. The spare flop is left free of dont_touch,
since the tree builder stops on a dont_touch sink. It hangs on the
ungated ``clk`` net, so the tree gives it a leaf of its own kind, and it
joins a scan chain with D tied low. Using it later changes neither the
tree nor the chains.

The pool is sized from the utilization band, which leaves about 90 um2
above the released layouts below 52.5%:

* a uniform part of 0.4% of the cell area, 24 clusters at a 24 um pitch
  over the rows (36.0 um2), points on a macro or a table-face band moved
  along their column by whole rows;
* dense groups where the planned change lands, beside each lane's table
  port (its ``hold`` flop) and beside the APB block's core-side registers.
  Each holds at least three spares of every kind for each cell that a
  trial of the metal change puts there, counted within 25 um. The trial
  synthesizes the metal RTL onto the pool's kinds alone and copies its
  changed cones into the ECO layout (``make m1-trial``). It gave 111 cells
  at the APB block (32 NAND2, 24 NOR2, 23 inverters, 17 AO22, 10 OAI21, 4
  AOI21 and the CONTROL flop) and 5 at each table port (2 NAND2, 2 AOI21
  and an inverter), so the APB block gets 333 spares and each table port
  15 (``runs/spare_pool.rst``).

No area is taken back from the hold delay cells, which carry the block's
thinnest margin. The dense groups take free sites at the table ports that
the ECO's patch used, so its added and moved cells and the routing at the
table faces are reported again.

The metal revision adds CONTROL at 0x034 with SERIAL_LOAD in bit 0, and
reads ``0xDC0D02`` in ID. SERIAL_LOAD brings back the base revision's
table load. The overlapped load is the newest logic of the block and the
least exercised (ECO review E1 to E5), and a production block carries a
way back to the released behaviour should it fail. The RTL change is a
second patch (``eco/dcmp_m1.patch``), applied after the ECO's patch to a
copy of the base RTL.

At each lane's table port the change sits on the ``hold`` flop's input,
which rises only while the lane is idle when SERIAL_LOAD is set. It is
kept off the grant and the stall term, because those feed the SRAM
enables and the decode loop's advance enables. The gate point neither
deadlocks nor loses a write: in serial mode a lane leaves idle only once
its loaded flag is set, which drops the grant, so the fourth write of a
beat that the loader has promised is always granted. Aborts, an early
``tlast`` and three tensors back to back only wait for each lane to
finish. The rest of the change sits in the APB block's write decode, read
mux and address check, and on the path from the CONTROL flop to the four
table ports.

The layout of ``dcmp_m1`` is a scripted stage on the ECO revision's final
database of release 1.6, whose rebuild is first shown equal to that
release's recorded checksums. It uses only pool cells, adds, moves and
resizes none, and routes the changed nets in a scratch session in which
every other net, clock nets first, is held as special wiring, before the
new wiring is spliced into the patched DEF. The router otherwise moves
neighbouring wires and clock trunks whatever their wire type, and with no
new cell allowed, a hold miss could be mended only by a spare buffer or a
detour.

The stage runs in four steps (``make m1``, ``flow/metal.mk``):

#. The start check compares the ECO revision's final DEF, netlist and GDS
   with the release record's checksums, and stops the stage on any
   difference.
#. The trial's patch, in the pool's kinds, is mapped onto the spares
   (``flow/spare_map.py``). Each cell first gets the mean place of the pins
   that it connects, then the nearest free spare of its master, and swaps
   and moves between spares of one master shorten the nets. A patch input
   that would read an input port reads the port's buffer instead, so that
   every port still drives one buffer. A net that a patch cell drives over
   more than 60 um of wire gets spare buffers (BUFx2) along a spanning tree
   of its loads. Cells that the patch removes stay in place with their
   wiring, unloaded.
#. The patch session reads the ECO's final database, lifts dont_touch on
   each spare used and on its tie net, takes the spare's inputs off the
   tie net, connects it, and removes the wire of every changed net. It
   fails if a cell was added, moved or resized.
#. The route session reads that DEF, turns every other net into special
   wiring (clock nets first, each wire shape an unchanged special box),
   routes the changed nets on M2 to M7, and writes its DEF. The changed
   nets' entries are copied from it into the patched DEF
   (``flow/def_splice.py``), and the last session reads the result, puts
   dont_touch back on the unused spares, and writes the final database,
   netlist, parasitics and timing.

``scripts/held_wiring.py`` then holds every net outside the change list to
its start wiring, segment for segment, and sign-off's frozen check holds
the cells, their places, the fill, the clock tree, pins, outline and the
M8 and M9 supply wiring to the start DEF.

Three-lane derivative
---------------------

``dcmp_l3`` serves DMA engines that need six symbols a cycle. It is the
metal revision's function with ``LANES`` = 3: three decode lanes and 15
SRAM macros (three input buffers, six symbol tables and six output
buffers, 7,223 um2), built by the whole flow at 800 MHz in a slot of its
own. Every target of the base holds, with a cell setting of 76,000 and
throughput goals of 5.925 symbols and 23.25 bytes a cycle. The level's
settings are in ``flow/three_lane.mk`` (``make l3-TARGET`` is ``make
TARGET LEVEL=dcmp_l3``). The lane count reaches the RTL copy's top default
through the derivative's own patch (``eco/dcmp_l3.patch``, applied after
the ECO's and the metal revision's), and synthesis, the equivalence proof
and sign-off through the level's settings and ``design_l3.json``. A check
after synthesis (``flow/lane_check.py``) requires 5 x ``LANES`` macros and
the RTL default equal to the level's ``LANES``, and refuses a four-lane
build (``make l3-lane-check-bad``).

Outline
~~~~~~~

The outline is the base's L at a smaller side. With the routed standard
cells at about 7,380 um2, 52% of the free area asks for

.. math:: S = \sqrt{\tfrac{4}{3}\,(7380 / 0.52 + 7223)} = 169.0\ \mathrm{um}

which the outline script puts on the row and site grid at 169.02 um. The
first routed layout at that side held 7,389.2 um2 of standard cells, 52.03%
of the 14,202.8 um2 free area, and the outline script, given that area
(``make l3-outline-side``), keeps 169.02 um, since the next grid step
(169.56 um) gives 51.53%. So ``S`` is fixed at 169.02 um and the bounding
box at 28,567.8 um2 (``runs/three_lane.rst``). Sign-off's configuration
holds a goal on ``die_area_um2`` at 28,568 um2 until the specification's
limits take it.

Floorplan at three lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The released widths do not fit this side. The west arm holds three lane
bands of 55.44 um. With the released 38.1 um decode channel the table
column ends 3 um short of the notch, which leaves no back channel. An
output-buffer pair with the released 8.64 um channel is 42.08 um wide,
more than half the east arm (41.58 um). And the place that global placement
gave the APB block in the released layouts, near (87.2, 169.7) um, lies
inside the notch here.

We set the widths from a density budget taken from the base's first
placement (``build/dcmp/3_place_density.txt``): 3,967 um2 of placed cells
in the decode channel, 1,251 in the back channel and 3,188 in the output
section. The lane logic scales by three quarters and the shared units
(ingress and loader west, the APB block, the egress east) stay, which gives
about 3,100, 990 and 2,490 um2.

=================== ========== ============= ============= ============ =============
region              width (um) free (um2)    budget (um2)  planned      first placement
=================== ========== ============= ============= ============ =============
decode channel      31.32      5,286         3,100         59%          54.1%
table column        33.68      1,479         part of both  at most 50%  31.4%
back channel        9.85       1,665         990           59%          41.5%
output section      84.51      4,975         2,490         50%          51.6%
=================== ========== ============= ============= ============ =============

The decode channel is 580 sites (31.32 um) wide, a little under the
33 um that the plan first named, so that the back channel keeps 9.85 um
for ST1's address and write registers and the token links. Each lane's
table row stands on its band's floor (``TABLE_ROW_ALIGN``), so that the
band's free height of 13.44 um lies in one piece above the row. Global
placement fills those pockets at half density at most
(``TABLE_ROW_GAP_DENSITY``), and the last pocket, under the north edge,
holds the APB block next to its pins: its 522 cells were placed between
x = 43 and 81 um and y = 156 and 166 um (10th to 90th percentile) at the
first placement.

The output-buffer channel is 140 sites (7.56 um), so that a pair of
41.02 um fits half the east arm, with 5.4 um between the pin halos for the
packer's hold buffers. Lane pairs go to the rows by the band nearest each
row, for the shortest token links (``OB_SLOTS``): lane 0 alone on the south
row, lanes 1 and 2 under the notch, with lane 2, whose band is farthest,
at the west slot. The south row's east slot is left to the merge and the
egress registers by the east pins.

::

  y=S    +--------------------------------+
         | IB | decode | APB pocket  | b  |
         |    |        | ST0 | ST1   |    |  lane 2
         | IB | decode | pocket      | b  |
         |    |        | ST0 | ST1   |    |  lane 1
  y=S/2  | IB | decode | pocket      | b  +-------------------------------+
         |    |        |             |    | OB lane 2   OB lane 1 (row 1) |
         |    |        | ST0 | ST1   |    | merge, egress, expanders      | egress
         |    |        |             |    | OB lane 0             (row 0) |
  y=0    +--------------------------------+-------------------------------+

The pins keep the released order (``doc/pin_order.csv``) on the same edges
and layers, and the notch edges stay empty. At 169.02 um they stand 0.63 um
apart on the west edge (0.58 um at least), 0.31 um on the short east edge
(0.26 um between neighbours on M4 and M6, 0.58 um on one layer) and 0.68 um
on the north edge.

Spare cells
~~~~~~~~~~~

The level carries the uniform part of the pool by the released rule
(24 um pitch), 19 clusters, and no dense groups, because the metal
revision's change is already in this RTL. A pin-access trial
(``make spare-access``, ``flow/spare_access.tcl``) gives every signal pin
of every spare gate a net of its own to a spare of the same kind in the
nearest other group, holds every other net as special wiring, and routes
the trial nets, so that each pin needs a way out of its own, as in a
metal change. On the ECO revision's layout it finds
``spare_apb_g0_ao22_1`` alone, with the three end-of-line violations that
the metal stage met there (``runs/three_lane.rst``).

On the derivative's first signed-off layout the trial could not reach
``spare_u15_nand2_0``. Four M2 wires of other nets and the cluster's own
tie net ran over its pins, a neighbour's pins stood one site away, and the
router left an end-of-line fault at pin B. No clock wire came within
1.5 um. Moving that one cluster by six rows only moved the fault to
another spare, an AO22 in the next cluster, whose two B pins met the same
kind of fault, so the cause is the spares' crowded pin access rather than
one place. Every spare of the derivative therefore keeps one free site on
each side through each legalisation (``SPARE_PADDING``,
``flow/spare_padding.tcl``). That keeps 456 sites (6.6 um2) free beside
the 228 spare gates and flops, and the utilization came out at 51.94%
against 52.03% before. On that layout the trial reaches
all 209 spare gates, and ``make signoff`` fails on any that it cannot
reach (``make l3-spare-access-clean``). The base and ECO pools are in
released base layers and stay as they are, so ``spare_apb_g0_ao22_1``
stays on their list (``runs/release_1_5.rst``).
