dcmp interface specification
============================

dcmp expands compressed tensors. It takes a 256-bit AXI4-Stream of
compressed data, decodes canonical Huffman codes in ``LANES`` parallel
lanes (4 in the released levels, 3 in the three-lane derivative), expands
zero runs, regroups BF16 and FP8 blocks and sends the decompressed tensor
on a 256-bit AXI4-Stream. A 32-bit APB port on its own clock gives
status, error bits and counters. This document says what is seen at the
ports and registers, and is the reference for the model in ``model/`` and
for the testbench.

Two revisions are built. The base revision (design level ``dcmp``) loads a
lane's next table only after the lane has finished the previous tensor.
The ECO revision (``dcmp_eco``) loads it while the lane still decodes, so
that tensors follow each other with a shorter gap. Both have the same
ports and register map, and for every input stream they give the same
egress beats. They also end a stream with the same register values,
within the limits given under Throughput, which come from the timing
differences listed there. Where the two differ, the text names
the revision. The model has no timing, and since no result that it gives
differs between the revisions, it serves both.

A third level, the speed grade ``dcmp_900``, is the ECO revision built
again for a core clock of 900 MHz. It has the ECO revision's ports,
registers and cycle-by-cycle behaviour, so everything below that is said
of the ECO revision holds for it. Its clock and limits are under Speed
grade at the end.

The metal revision ``dcmp_m1`` is the ECO revision with one more register,
CONTROL, whose SERIAL_LOAD bit brings back the base revision's table load,
and with its own ID. With SERIAL_LOAD clear it behaves as the ECO
revision in every cycle. It is described under Metal revision at the end.

The three-lane derivative ``dcmp_l3`` is the metal revision's function
with ``LANES`` = 3, for DMA read engines that need six symbols a cycle. It
has the same ports and registers. Where its figures differ from the
four-lane levels', they are given under Three-lane derivative at the end.

Bit and byte order is little-endian throughout. Bit 0 of a bus is its
least significant bit. Field ``i`` of a beat seen as 16-bit fields is
bits ``16i+15`` to ``16i``, word ``j`` of a beat seen as 64-bit words is
bits ``64j+63`` to ``64j``, and byte ``k`` is bits ``8k+7`` to ``8k``.

Ports
-----

============== ===== ===== ========== ==================================================
port           dir   width clock      use
============== ===== ===== ========== ==================================================
clk            in    1                core clock, 800 MHz
rst_n          in    1     async      core reset, active low
s_axis_tdata   in    256   clk        compressed stream
s_axis_tvalid  in    1     clk
s_axis_tready  out   1     clk
s_axis_tlast   in    1     clk        last beat of a compressed tensor
m_axis_tdata   out   256   clk        decompressed stream
m_axis_tvalid  out   1     clk
m_axis_tready  in    1     clk
m_axis_tlast   out   1     clk        last beat of a decompressed tensor
apb_pclk       in    1                APB clock, 100 MHz, asynchronous to clk
apb_presetn    in    1     async      APB reset, active low
apb_psel       in    1     apb_pclk
apb_penable    in    1     apb_pclk
apb_pwrite     in    1     apb_pclk
apb_paddr      in    12    apb_pclk   byte address, bits 1 and 0 ignored
apb_pwdata     in    32    apb_pclk
apb_prdata     out   32    apb_pclk
apb_pready     out   1     apb_pclk
apb_pslverr    out   1     apb_pclk
irq            out   1     apb_pclk   interrupt, active high, level
test_mode      in    1     static     0 in functional mode
scan_en        in    1     static     0 in functional mode
scan_in        in    16    clk        scan chain inputs (chain 15 on apb_pclk)
scan_out       out   16    clk        scan chain outputs (chain 15 on apb_pclk)
============== ===== ===== ========== ==================================================

Both clocks may run at any frequency up to the rated one, in any ratio.
Only the 12-cycle bound on a core-domain register access assumes the
nominal clocks.

Both streams follow AXI4-Stream. A beat moves in a cycle where ``tvalid``
and ``tready`` are both high. Once dcmp raises ``m_axis_tvalid`` it keeps
it high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the
beat moves. ``s_axis_tready`` can fall at any time, and ``m_axis_tready``
can follow any pattern. There is no ``tkeep``, ``tstrb`` or ``tid``.

In functional mode ``test_mode`` and ``scan_en`` are held at 0. Scan
shift uses ``test_mode`` = 1 and ``scan_en`` = 1 with both clocks at
100 MHz. Chains 0 to 14 shift on ``clk`` and chain 15 on ``apb_pclk``.

Compressed tensor
-----------------

A compressed tensor is a tensor header, followed by one or more chunks.
``s_axis_tlast`` marks its last beat, and the next beat starts the next
tensor. There is no gap or alignment between tensors.

Tensor header
~~~~~~~~~~~~~

The first beat of a tensor is its header beat.

========== ============================================================
bits       field
========== ============================================================
15:0       magic, ``0xDC5A``
23:16      format: 0 INT8, 1 BF16, 2 FP8 E4M3
31:24      lane count, equal to ``LANES``
63:32      length ``N`` of the decompressed tensor in 8-byte granules
16l+79     symbol count ``n[l]`` of lane ``l`` (field ``4+l``), for each
to 16l+64  ``l`` below ``LANES``
others     ignored
========== ============================================================

The header beat is valid when every one of these holds. Otherwise the
tensor is dropped (see Errors).

* The magic and the lane count match, and the format is 0, 1 or 2.
* ``N`` lies between 1 and 2\ :sup:`24` and is a multiple of the unit
  ``U``, the least common multiple of 4 and ``LANES x G``, where ``G`` is 1
  for INT8, 16 for BF16 and 8 for FP8. At four lanes ``U`` is 4, 64 and 32.
  At three lanes it is 12, 48 and 24.
* Every ``n[l]`` lies between 1 and 320.

The header beat is followed, for each lane in order, by the lane's table.
A table is one counts beat and then ``ceil(n[l] / 16)`` symbol-list beats.

The counts beat holds in field ``i`` (``i`` from 0 to 11) the number of
codes of length ``i + 1`` bits. Fields 12 to 15 are ignored. The list
beats hold the lane's symbols in canonical order, sixteen 16-bit entries
a beat, entry ``j`` in field ``j mod 16`` of list beat ``j / 16``. Entries
past ``n[l]`` in the last list beat are ignored.

A lane's table is good when every count is at most 320, the counts add up
to ``n[l]``, the code is not over-subscribed (the sum over lengths of
``count[len] x 2^(12-len)`` is at most 4096) and every entry is at most
319. An incomplete code is allowed. A bad table is a lane error of that
lane (see Errors).

Symbols and codes
~~~~~~~~~~~~~~~~~

A symbol is 9 bits. Values 0 to 255 are literal bytes. Values 256 to 319
are runs of zero bytes, value ``v`` standing for ``v - 255`` zeros (1 to
64). A decoded symbol is also called a token.

Codes are canonical and at most 12 bits long. The first code of length 1
is 0. The first code of length ``len + 1`` is ``(first[len] +
count[len]) << 1``. Within a length, codes are given in list order, so
list entry ``i`` gets the code ``first[len] + (i - base[len])``, where
``base[len]`` is the number of entries with a shorter code.

A lane's compressed bits are read most significant bit first. Word 0 of a
segment gives the first 64 bits, starting with its bit 63, then word 1,
and so on. Codes follow each other with no gap.

Chunks
~~~~~~

Each lane's share of the tensor is coded in chunks of at most 64 granules.
A lane holds ``N / LANES`` granules, so a tensor has ``C = ceil(N / (64 x
LANES))`` chunks and chunk ``c`` carries ``g[c] = min(64, N / LANES - 64c)``
granules for every lane.

A chunk starts with a chunk header beat. Word ``l`` of it, for each lane
below ``LANES``, describes the lane's segment.

===== =====================================================
bits  field of word ``l``
===== =====================================================
15:0  segment length ``W[l]`` in 64-bit words
31:16 token count ``T[l]``
47:32 granule count, which must equal ``g[c]``
63:48 ignored
===== =====================================================

The data beats follow. The words of all segments are dealt to the lanes
in turn: lane 0, 1, ... ``LANES - 1``, then lane 0 again, skipping every
lane whose ``W[l]`` words have all been dealt, until none is left. Words
fill a beat from word 0 to word 3, so a chunk has ``ceil(sum W[l] / 4)``
data beats, and the unused words of its last data beat are padding, which
is ignored. A chunk whose segments are all empty has no data beat.

A lane's segment is good when ``1 <= W <= 96``, ``1 <= T <= 512`` and the
granule count equals ``g[c]``. Otherwise the words of that segment are
still dealt as its ``W`` field says, but the lane discards them, and the lane has
a lane error.

A segment decodes to exactly ``T`` tokens, which must produce exactly
``8 x g[c]`` bytes. Bits left in the segment after the last token are
ignored. With 12-bit codes a good chunk never needs more than 96 words.

Tensor end
~~~~~~~~~~

The expected last beat is the last data beat of the last chunk, or the
last chunk's header beat when that chunk has no data beat.

Decompressed tensor
-------------------

The decompressed tensor has ``N`` granules. Granule ``k`` is produced by
lane ``k mod LANES``, and each lane produces its granules in order. The
egress beat ``b`` of a tensor carries granules ``4b`` to ``4b + 3`` in
words 0 to 3, so a tensor is ``N / 4`` beats and ``m_axis_tlast`` is high
on the last one. Byte ``k`` of a granule is bits ``8k+7`` to ``8k`` of
its word.

For INT8 a lane's granules are its decoded bytes in order, byte ``8i + k``
of the lane's stream going to byte ``k`` of the lane's granule ``i``.

For BF16 and FP8 the lane's decoded bytes are in stored order, and each
block of 64 elements is regrouped before it leaves. A block is ``2h``
granules of the lane's decoded stream, ``h`` = 8 for BF16 and 4 for FP8.
Its first ``h`` granules hold the exponents of elements 0 to 63 and the
next ``h`` hold the sign and mantissa fields. The block gives ``2h``
output granules, in which output granules ``2p`` and ``2p + 1`` are made
from stored granules ``p`` and ``h + p``.

============== =============================== =========================================
format         stored exponent of element e    stored sign and mantissa of element e
============== =============================== =========================================
BF16           byte ``e`` of the exponent part  byte ``e`` of the second part: bit 7 sign,
               (8 bits)                         bits 6:0 mantissa
FP8 E4M3       nibble ``e`` of the exponent     nibble ``e`` of the second part: bit 3 sign,
               part (bits ``4e+3`` to ``4e``    bits 2:0 mantissa
               of the part seen as one number)
============== =============================== =========================================

Output element ``e`` of a block is ``{sign, exponent, mantissa}``: 16 bits
for BF16, written as bytes ``2e`` (low) and ``2e + 1`` (high) of the
block's output, and 8 bits for FP8, written as byte ``e``. For example,
BF16 element 0 with exponent byte ``0x7F`` and sign-mantissa byte ``0x80``
is ``0xBF80`` (-1.0), and leaves as bytes ``0x80``, ``0xBF``.

Errors
------

Errors keep the egress framing. Except for a rejected header beat, every
compressed tensor gives exactly ``N`` granules and one ``tlast``.

A lane error affects one lane. The lane keeps the bytes of all tokens it
decoded before the fault, and fills the rest of its share of the tensor
(``8 x N / LANES`` bytes in all) with zero bytes. It then discards its
remaining input of the tensor. Other lanes are not affected. The next
tensor starts clean, with no trace of the error beyond the status bits.

==================================== ============================================ =========
fault                                effect                                        status
==================================== ============================================ =========
header beat not valid                tensor dropped up to and including its        HEADER
                                     tlast beat, no output
bad table of lane ``l``              lane error, the lane keeps no byte            TABLE
segment length, token count or       lane error at the start of the chunk          CHUNK
granule count not good
12-bit window at or above the last   lane error at that token                      CODE
limit (no code matches)
token would pass ``8 x g[c]`` bytes  lane error at that token                      OVERRUN
last token leaves fewer than         lane error at the end of the segment          SHORT
``8 x g[c]`` bytes
code reaches past the segment's      lane error at that token                      WORDS
last word, or into a padding word
after an early tlast
tlast before the expected last beat  early tlast handling, below                   EARLY
no tlast on the expected last beat   later beats dropped up to and including the   LATE
                                     tlast beat
==================================== ============================================ =========

While a code is matched, bits past the end of a segment and padding words
read as zeros, so a decode always gives a defined length. The token is a
fault when its code needs any such bit.

A lane reports only its first fault in a tensor, and later fields of that
lane in the same tensor are not judged. When one token meets several
faults, CODE is reported before WORDS and WORDS before OVERRUN. SHORT is
not a token fault, so the tokens of a short segment are kept and counted.
A table is judged once its last list beat has arrived, and a table that an
early tlast cuts short is not judged and sets no bit.

Early tlast
~~~~~~~~~~~

A tlast before the expected last beat ends the compressed tensor there.
Every lane still gives its ``N / LANES`` granules.

* When the tlast comes in the tensor header, every lane fills its whole
  share with zeros, whether or not its table was complete.
* In a chunk, each lane decodes the words of its segment that arrived. A
  token whose code needs a word that did not arrive is a WORDS fault. A
  lane whose segment is complete, or whose tokens all lie in the words
  that arrived, carries on normally.
* Every lane's share past the end of the truncated chunk is zeros.
* When the tlast falls on a chunk header beat that has data beats, no
  word of the chunk has arrived, so every lane with a good segment has a
  WORDS fault at its first token and sets its lane bit.

The EARLY bit is set, and a lane that faults also sets its own bits. A
lane that only fills with zeros because of the early tlast sets no lane
bit. After
an early tlast, ``s_axis_tready`` stays low until every lane has finished
the tensor's input.

Register map
------------

Registers are 32 bits wide, at word addresses. Bits not listed read as
zero and ignore writes. Some registers live in the APB clock domain and
answer with no wait state. The others live in the core domain, and an
access to them is passed across the clocks. A core-domain access takes at
most 12 ``apb_pclk`` cycles from its setup phase to the cycle with
``apb_pready`` high, at the nominal clocks.

======= ================ ====== ====== ===============================================
address name             domain access use
======= ================ ====== ====== ===============================================
0x000   ID               APB    RO     ``0xDC0D01`` in bits 31:8 (``0xDC0D02`` in the
                                       metal revision and the three-lane derivative),
                                       ``LANES`` in 7:0
0x004   IRQ_ENABLE       APB    RW     interrupt enable, one bit for each status bit
0x008   IRQ_STATUS       APB    RO     ERROR_STATUS, as seen in the APB domain, ANDed
                                       with IRQ_ENABLE
0x010   ERROR_STATUS     core   W1C    sticky error bits, below
0x014   STATUS           core   RO     bit 0 busy, bits ``4+l`` lane ``l`` busy
0x018   TENSORS          core   RO     tensors sent, counted at their tlast beat
0x01C   DROPPED          core   RO     tensors dropped for a bad header beat
0x020   PERF_SYMBOLS     core   RO     tokens decoded and kept by all lanes
0x024   PERF_CYCLES      core   RO     cycles in which any lane is decoding
0x028   PERF_LOAD        core   RO     cycles in which the table loader is busy
0x02C   PERF_CLEAR       core   WO     writing 1 to bit 0 clears PERF_SYMBOLS,
                                       PERF_CYCLES and PERF_LOAD. Reads as 0,
                                       without ``apb_pslverr``
0x030   SCRATCH          core   RW     no function, resets to 0
0x034   CONTROL          core   RW     metal revision and three-lane derivative only:
                                       bit 0 SERIAL_LOAD, resets to 0 (see Metal
                                       revision)
======= ================ ====== ====== ===============================================

ERROR_STATUS bits: 0 HEADER, 1 TABLE, 2 CHUNK, 3 CODE, 4 OVERRUN, 5 SHORT,
6 WORDS, 7 EARLY, 8 LATE, and ``16+l`` lane ``l`` had a lane error. A bit
is set by the event and cleared by writing 1 to it. When an event and the
clearing write meet in one cycle, the bit stays set.

``irq`` is high while IRQ_STATUS is not zero. IRQ_STATUS follows
ERROR_STATUS within 4 ``apb_pclk`` cycles, and ``irq`` one cycle after
IRQ_STATUS, so after a clearing write completes ``irq`` can stay high for
up to 5 cycles.

STATUS busy is high from the tensor's first beat until its last egress
beat has moved, and a lane is busy while it holds any of a tensor's work,
input words that it has not read and a chunk descriptor among them.
For a dropped tensor, and for the beats that a late tlast drops, busy
stays high until the tlast beat is taken. The counters count at the core
clock and wrap at 2\ :sup:`32`. A token that faults, and every token
after it in the lane's tensor, is not counted in PERF_SYMBOLS. A lane is
decoding from the cycle it takes a segment until its last token, stalls
included. When a clear and an increment meet in one cycle, the counter
reads 0. The throughput figures of the workload run are ``PERF_SYMBOLS /
PERF_CYCLES`` over a literal tensor, and over a zero-run tensor the egress
bytes per cycle from the tensor's first egress beat to its last.

An address that is not listed completes with ``apb_pslverr`` high, reads
0, and changes nothing. In the base and ECO revisions and the speed grade
this includes 0x034. A write to a read-only register is ignored with no
error. A core-domain access while the core is in reset completes with
``apb_pslverr`` high, reads 0 and changes nothing. An access that is in
progress when ``rst_n`` falls either completes normally, when the core
answered before the reset reached it, or completes in this way. An access
that starts in the first cycles after the core leaves reset waits and
completes normally. The APB side sees the core's reset through its own
synchronizer, so an access is never left waiting for a core in reset.

APB transfers follow APB3. ``apb_pready`` is low in wait states, and
``apb_prdata`` and ``apb_pslverr`` are valid in the cycle where
``apb_pready`` is high.

Resets
------

Each reset is asserted asynchronously and released synchronously to its
own clock, after two edges of that clock. Each must be held low for at
least 8 cycles of ``clk`` and 8 cycles of ``apb_pclk`` (80 ns at the
nominal clocks), with both clocks running. The two can be applied alone
or together, in any order.

While ``rst_n`` is low and for up to four ``clk`` cycles after it rises,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and fall as soon as
``rst_n`` falls. An idle block has ``s_axis_tready`` high from the third
``clk`` edge after ``rst_n`` rises (the fourth, where the rise comes too
close to the first edge to be seen there), so a beat offered at once is
taken at the edge after it. A core reset clears every tensor in
flight, the error bits, the counters and SCRATCH, and an egress tensor is
cut off without ``tlast``. The neighbours' stream ports must therefore be
reset together with dcmp's core. A beat offered in the first cycle after
the reset ends is taken once ``s_axis_tready`` rises, and starts a new
tensor. APB accesses to the APB-domain registers go on during a core
reset, and accesses to core registers fail as above.

While ``apb_presetn`` is low and for up to four ``apb_pclk`` cycles after
it rises, ``apb_pready`` is low. An APB reset clears IRQ_ENABLE, drops
``irq`` and abandons an access in progress. A core-domain write that was
in progress may or may not take effect. The streams are not affected. An
access that starts in the first cycle after the reset ends waits until
the APB logic leaves reset and then completes normally.

Throughput
----------

Each lane retires up to two tokens a cycle, and expands up to 8 bytes a
cycle into granules. A token pair leaves in one cycle, together with any
zeros left from an earlier run, when they make 8 bytes or fewer. Egress
moves one beat a cycle. At four lanes a
literal tensor decodes at eight symbols a cycle, and a tensor of long zero
runs leaves at 32 bytes a cycle, both measured within the tensor while no
table is being written into its lanes. These are the figures of the
workload run, whose tensor is the only one in its stream, in both
revisions.

Table loading
~~~~~~~~~~~~~

Each lane holds two tables. It decodes a tensor with one of them, and the
loader writes the next tensor's table into the other one, the idle table.
The lane switches tables when it starts its next tensor. The loader takes
the table beats in stream order and writes each beat in four cycles: a
counts beat three code lengths a cycle, a symbol-list beat one 64-bit word
of four entries a cycle. While it waits to write a beat, the ingress stops
taking beats once its skid buffer is full.

In the base revision the loader writes a lane's table only once that lane
has finished the previous tensor, that is, decoded its last token or sent
its zero fill. It then takes one beat every four cycles, and a decoding
lane never stalls for the loader.

In the ECO revision the loader writes a lane's table while the lane
decodes the previous tensor. The lane's decode stops in the cycle after
the loader starts to wait with one of the lane's beats, and it restarts in
the cycle after the last write of a run of beats that follow each other.
No symbol lookup meets a write at the symbol tables, because a write is
made only in a cycle in which none of the lane's lookups is at the
macros. The last two lookups that the lane started before its stop
therefore usually hold back the run's first write by two cycles. For a
table whose beats follow each other this costs the decoding lane
``4 (1 + L) + 2`` cycles (``L`` symbol-list beats), and the loader keeps
its rate of one beat every four cycles. A pause in the table's beats
while the lane decodes costs the lane up to three more cycles. A lane that
is not decoding loses nothing.

One flag per lane is set by the last write of a table (also when the
table is bad or cut short by an early tlast) and cleared when the lane
starts the tensor that uses it. While the flag is set the lane holds one
table ahead, and the loader waits before it writes that lane's next table.
A lane that reaches a tensor boundary waits until its flag is set.

When the loader already waits with a lane's next table as the lane starts
a tensor, the order is fixed. In the cycle in which the lane starts the
tensor it switches to the table just loaded. In the next cycle its flag
reads clear, its decode is stopped and the first write of the waiting
table goes in. The lane takes the tensor's first segment, but its first
token pair waits until the cycle after that table's last write. These
cycles fall between the two tensors, and they count in PERF_CYCLES from
the cycle in which the lane takes the segment. For example, take a first
tensor of 1,024 INT8 granules a lane, a second of one granule a lane with
16-symbol tables, and a third with 320-symbol tables. The loader waits on
lane 0's flag with the third tensor's counts beat while lane 0 finishes
the first tensor. Lane 0's gap before the second tensor is then 89 cycles
(``4 (1 + L) + 5`` with ``L`` = 20) instead of 6, and 83 of them are
counted in PERF_CYCLES (*ECO revision, RTL* in ``runs/``). Lanes whose next table is not waiting keep the gap
of 6.

Gap between tensors
~~~~~~~~~~~~~~~~~~~

The gap is counted in each lane as the cycles in which its decode loop
retires nothing between the last token pair of one tensor and the first
pair of the next. Within a tensor, segments follow each other with no gap.
The figures below hold for a stream that is offered with ``s_axis_tvalid``
high, ``m_axis_tready`` high, four lanes, and ``L`` symbol-list beats in
every lane's table (``L = ceil(n / 16)``).

========== ===================== ==================================================
revision   gap (cycles)          condition
========== ===================== ==================================================
base       ``16 (1 + L) + 11``   the next tensor's header and tables wait in the
                                 ingress, and the four lanes finish the tensor in
                                 the same cycle; a lane that finishes earlier waits
                                 longer
ECO        6                     the next tensor's table is marked loaded, and its
                                 first chunk descriptor and the first two words of
                                 the lane's segment are in the input buffer, when
                                 the lane retires its last pair, and the loader
                                 does not wait with the lane's table for the
                                 tensor after it (see Table loading)
========== ===================== ==================================================

For 320-symbol tables (``L`` = 20) that is 347 cycles in the base revision
and 6 in the ECO revision, and for 16-symbol tables (``L`` = 1) 43 and 6.
The ECO condition holds when the previous tensor still gives each lane
enough decode to hide its load. The loader writes the tables in lane
order at ``4 (1 + L) + 3`` cycles a lane, or ``16 (1 + L) + 12`` for all
four (348 cycles for 320-symbol tables), so lane ``l``'s table is marked
about ``(l + 1) (4 (1 + L) + 3)`` cycles after the first write of lane 0's
counts beat. Lane ``l``'s own stop delays its last pair by ``4 (1 + L) +
2`` cycles. The load of lane ``l`` is therefore hidden when, at that first
write, the lane still has about ``l (4 (1 + L) + 3)`` cycles of decode of
the previous tensor left, which is about 260 cycles for lane 3 with
320-symbol tables. The input buffers give no such
lower bound. The ingress reaches the next header only once every lane has
at most 128 words of the previous tensor left, which at 9-bit codes is at
most 455 cycles of decode (``128 x 64 / 9 / 2``, less the descriptor
words) and at 12-bit codes 341. A lane whose last chunk is short can have
far less. When the condition does not hold, the ECO gap grows by the
cycles still missing.

The throughput within a tensor while the next tensor's table loads is:

========== =============================================================
revision   literal tensor of ``S`` granules a lane, symbols a cycle
========== =============================================================
base       8, because no table is written into a decoding lane
ECO        ``32 S / (4 S + 4 (1 + L) + 2)``, because each lane stops
           ``4 (1 + L) + 2`` cycles; 7.84 for ``S`` = 1024 and ``L`` = 20,
           7.98 for ``L`` = 1
========== =============================================================

Stream of tensors
~~~~~~~~~~~~~~~~~

A stream of tensors pays each tensor's table load and gap on top of its
decode. In the ECO revision, and in the metal revision with SERIAL_LOAD
clear, a literal tensor of ``S`` granules a lane then takes ``4 S + 4 (1 +
L) + 8`` cycles, and in the base revision ``4 S + 16 (1 + L) + 11``. The ECO
formula holds while each tensor is long enough to hide the next tensor's
loads, from ``S`` = 96 on for ``L`` = 20 and from ``S`` = 16 on for ``L`` =
1. Below that the ingress and the loader set the pace, as at three lanes
(see Three-lane derivative), and the period depends on the code lengths.
The base formula holds for every row, because its loads never overlap a
decode.

The table gives the tensor period with ``s_axis_tvalid`` and
``m_axis_tready`` high, for 320-symbol tables (``L`` = 20, 64 codes of 8
bits and 256 of 9 bits, with symbols drawn at random over the table) and
16-symbol tables (``L`` = 1, 4-bit codes). The period is the mean spacing
of the egress tlast beats from the second tensor's to the last but one's,
in a stream of eight tensors (six for ``S`` of 1,024 and more, five for
``S`` = 2,048). In a longer stream the ECO figures for 16-symbol tables
from ``S`` = 16 to 128 settle 3 cycles lower after the first six to nine
tensors (77 in place of 80, and so on). The figures were measured on the
RTL of commit 50e4399. The ECO and metal revisions gave the same period
in every row, and so did the ECO revision at the speed grade's clock for
``S`` up to 512.

======= ======= =========== =========== =========== ===========
``S``   ``N``   ECO,        ECO,        base,       base,
                ``L`` = 20  ``L`` = 1   ``L`` = 20  ``L`` = 1
======= ======= =========== =========== =========== ===========
4       16      348         41          363         59
16      64      361         80          411         107
32      128     381         144         475         171
64      256     418         272         603         299
96      384     476         400         731         427
128     512     604         528         859         555
256     1,024   1,116       1,040       1,371       1,067
512     2,048   2,140       2,064       2,395       2,091
1,024   4,096   4,188       4,112       4,443       4,139
2,048   8,192   8,284       8,208       8,539       8,235
======= ======= =========== =========== =========== ===========

For example, a stream of 64-granule tensors with 320-symbol tables runs at
``32 x 64 / 418``, or 4.90 symbols a cycle, in the ECO revision, against 8
within a tensor. At ``S`` = 4 the ECO period is the time the loader takes
for all four tables, ``16 (1 + L) + 12`` cycles.

Register values and event order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a stream in which no register is written and no core reset is
applied, ERROR_STATUS, TENSORS, DROPPED and PERF_SYMBOLS read the same in
both revisions once STATUS reads 0. A write during the stream breaks this,
because the two revisions reach the same point of the stream at different
times. A clearing write to ERROR_STATUS can find a different set of bits,
a write to PERF_CLEAR can come after a different number of tokens, and a
core reset cuts the egress after a different number of beats.

PERF_CYCLES also counts the cycles in which a decoding lane is stopped for
a table write, because a stopped lane is still decoding. The count grows
only where no other lane decodes in the same cycle. When every lane
decodes the same tensor and the tables are written one lane after the
other, each lane's stop falls while the others decode and only delays the
tensor's end, so the count grows by about ``4 (1 + L) + 2`` a tensor.
Compared with the same stream whose tables are written while no lane
decodes, it grows by at most the sum of the stops of all lanes, which is
``LANES (4 (1 + L) + 2)`` a tensor, up to three more for every pause in
a table's beats, and 3 for every decoding lane that an abort walk writes
(8 for the lane whose counts beat carries the early tlast). PERF_LOAD counts the cycles in which the loader
holds a table beat or an abort entry or is inside a lane's table, waits
included. In the base revision it waits for the lane to finish its
tensor, and in the ECO revision for the lane's flag to clear or its
pipeline to empty, so the two counts differ. Neither counter has an exact
value in this specification.

The error bits are sticky, so the order in which they are set shows only
in reads made while a stream runs, in the time at which ``irq`` rises, and
in what a clearing write finds. The order is as follows.

* Within one lane and one tensor, only the first fault is reported, as
  under Errors, in both revisions.
* The TABLE event of lane ``l`` for a tensor (bits 1 and ``16+l``) is
  raised when the lane's last list beat is written. In the base revision
  that is after every event of lane ``l`` from the tensor before. In the
  ECO revision it can come while lane ``l`` still decodes the tensor
  before, so it can be set before that tensor's CHUNK, CODE, OVERRUN,
  SHORT or WORDS event of the same lane. For example, take a tensor whose
  lane 1 meets a CODE fault in its last chunk, followed by a tensor with a
  bad table in lane 1. An interrupt handler that clears ERROR_STATUS at the
  first ``irq`` sees CODE and lane 1 first in the base revision, and TABLE
  and lane 1 first in the ECO revision.
* Between different lanes, and between a lane's events and the HEADER,
  EARLY or LATE event of another tensor, the order is free in both
  revisions.

Speed grade
-----------

``dcmp_900`` runs ``clk`` at 900 MHz. It is built from the same RTL as
the ECO revision and behaves the same in every cycle, so a stream gives
the same egress beats, register values and cycle counts as on
``dcmp_eco``. Only the clock and the limits below differ. The budgets at
the ports stay as they are at 800 MHz, because they belong to the
neighbours, whose delays do not shrink with our clock. The test ports in
functional mode are held to half the period.

========================================= ================= =================
item                                      ``dcmp_eco``      ``dcmp_900``
========================================= ================= =================
``clk`` period, SS 0.63 V 100 C           1.25 ns           1.111 ns
``apb_pclk`` period                       10 ns             10 ns
clock uncertainty, setup and hold         30 ps, 8 ps       30 ps, 8 ps
scan shift, both clocks                   100 MHz           100 MHz
``s_axis_*`` budget, in and out           500 ps            500 ps
``m_axis_*`` budget, in and out           625 ps            625 ps
``apb_*``, ``irq`` budget                 4.5 ns            4.5 ns
test ports in ``func``                    625 ps            555 ps
every port in ``shift``                   4.5 ns            4.5 ns
symbols a cycle, literal tensor           8                 8
bytes a cycle, long zero runs             32                32
========================================= ================= =================

At 900 MHz the four lanes decode up to 7.2 Gsymbols/s, and a tensor of
long zero runs leaves at up to 28.8 GB/s. The reset lengths are unchanged
in cycles: 8 cycles of ``clk`` are 8.9 ns, so the 80 ns of 8 ``apb_pclk``
cycles still set the minimum.

Metal revision
--------------

``dcmp_m1`` is a change of the ECO revision in metal and vias only, made on
the base layers of release 1.6, which carry spare cells for it. It gives a
way back to the base revision's table load, should the overlapped load
misbehave in a system. It adds CONTROL at 0x034 and reads ``0xDC0D02`` in
ID bits 31:8. Everything else, ports, other registers, resets, timing and
the budgets at the ports, is the ECO revision's.

CONTROL lives in the core domain and is accessed as the other core
registers are. Bits 31:1 read as zero and ignore writes.

=========== ===== ======================================================
bit         reset use
=========== ===== ======================================================
0           0     SERIAL_LOAD. When 1, each lane's next table is loaded
                  only while the lane is idle, as in the base revision.
                  When 0, it is loaded while the lane decodes, as in the
                  ECO revision.
=========== ===== ======================================================

With SERIAL_LOAD set, the loader writes a lane's table only once that lane
has finished the previous tensor, and never stops a decoding lane. The
throughput within a tensor is then the base revision's (8 symbols a
cycle), and TABLE events come in the base revision's order. The gap
between tensors, under the conditions of Gap between tensors, is
``16 (1 + L) + 12`` cycles, one more than the base revision's, because
the table port sees the lane idle one cycle later: 348 cycles for
320-symbol tables and 44 for 16-symbol tables. With SERIAL_LOAD clear, every figure and rule
of the ECO revision holds. The decoded data and the register values at
the end of a stream are the same in both settings.

SERIAL_LOAD changes only while no tensor is in the block. A write to
CONTROL takes effect when STATUS busy reads 0 in the core cycle in which
the write reaches the core. A write while busy is 1 completes normally,
without ``apb_pslverr``, and leaves CONTROL unchanged, so software reads
CONTROL back when it needs to know the setting. STATUS busy rises one or
two ``clk`` cycles after the cycle in which a tensor's first beat is
taken, so a write that reaches the core in that window still takes
effect. This is safe, because every lane is idle then and the loader has
not yet written any of the tensor's tables. The new setting applies to
every table written after it.

A core reset clears SERIAL_LOAD, as it clears every core register. After
a core reset, software must write CONTROL again, and wait until that
write has completed (``apb_pready`` high), before it starts the DMA read
engine that feeds ``s_axis``. The DMA read engine is reset with the core,
so it does not start on its own. A stream offered before the write has
completed finds SERIAL_LOAD clear and is loaded as in the ECO revision,
and the write may then find busy set and leave the bit clear.

In the base and ECO revisions and the speed grade, 0x034 is not mapped
(see Register map).

Three-lane derivative
---------------------

``dcmp_l3`` is the metal revision with three decode lanes. Its ports,
registers, CONTROL, resets, clocks and port budgets are the metal
revision's, and every rule above that is written for ``LANES`` holds with
``LANES`` = 3. ID reads ``0xDC0D0203``. A stream for this level carries 3
in the header's lane count, symbol counts in fields 4 to 6 of the header
beat and three tables, and each chunk header describes the lanes in words
0 to 2. Header field 7 and chunk header word 3 are ignored. A header beat
made for four lanes is not valid here and its tensor is dropped, and a
three-lane header beat is dropped by the four-lane levels.

The tensor length ``N`` must be a multiple of the unit below. Since
2\ :sup:`24` is not a multiple of three, the largest tensor is the
largest multiple of the unit below 2\ :sup:`24`.

========== =========== ======================
format     unit ``U``  largest ``N``
========== =========== ======================
INT8       12          16,777,212
BF16       48          16,777,200
FP8        24          16,777,200
========== =========== ======================

Each lane produces ``N / 3`` granules, and the egress merge still puts
four granules in a beat, so the lanes take turns across the words of a
beat. For ``N`` = 12 the three beats carry granules of lanes 0, 1, 2, 0,
then 1, 2, 0, 1, then 2, 0, 1, 2, from word 0 to word 3.

Header beat
~~~~~~~~~~~

The ingress divides ``N`` by three to find each lane's share, one quotient
bit a cycle, in 25 cycles after it takes the header beat. With the
stream offered back to back, it takes the next two beats into its skid
buffer and then holds ``s_axis_tready`` low for 26 cycles (one cycle at
four lanes). The divide runs for every header beat, also for one that is
then dropped. In a stream of long tensors the divide falls while the lanes
still decode the tensor before, and it costs nothing. It shows in a
stream of short tensors (see Stream of tensors below).

Throughput
~~~~~~~~~~

Each lane keeps its rate of two tokens and 8 bytes a cycle, so the
block's rate within a tensor is three quarters of the four-lane figure.
The workload run measures it on three-lane tensors as long as the
four-lane ones, 2,048 granules a lane (``N`` = 6,144), and holds the
bounds below, which keep the four-lane shares of 98.75% and 96.9%.

================================= ============ =============== =============
figure                            four lanes   three lanes     bench bound
================================= ============ =============== =============
symbols a cycle, literal tensor   8            6               5.925
bytes a cycle, long zero runs     32           24              23.25
================================= ============ =============== =============

The table load and the gap between tensors follow the rules of Table
loading and Gap between tensors with three lanes. The figures below come
from a simulation of the derivative's RTL with ``s_axis_tvalid`` and
``m_axis_tready`` high, on literal tensors of 2,048 granules a lane with
320-symbol tables (``L`` = 20, 64 codes of 8 bits and 256 of 9 bits) and
with 16-symbol tables (``L`` = 1, 4-bit codes).

=================================== ======================= ======== =======
figure                              cycles                  ``L`` =  ``L`` =
                                                            20       1
=================================== ======================= ======== =======
gap, SERIAL_LOAD clear              6                       6        6
gap, SERIAL_LOAD set                ``12 (1 + L) + 11``     263      35
lane stop for one table load,       ``4 (1 + L) + 2``       86       10
SERIAL_LOAD clear
=================================== ======================= ======== =======

With SERIAL_LOAD set, the loader starts once every lane has finished and
writes the three tables one after the other, and the gap is ``4 (1 + L) +
1`` cycles for each table and 8 cycles more, as at four lanes, where ``16
(1 + L) + 12`` is ``4 (4 (1 + L) + 1) + 8``. With SERIAL_LOAD clear, each
lane stops while its own table is written and the next tensor follows 6
cycles after the last pair. Lane 2's load is hidden when, at the first
write of lane 0's counts beat, lane 2 still has about ``2 (4 (1 + L) +
3)`` cycles of decode left, which is 174 cycles for 320-symbol tables.

Stream of tensors
~~~~~~~~~~~~~~~~~

Over a stream with SERIAL_LOAD clear, every tensor costs each lane its
table stop and the gap on top of its decode. A literal tensor of ``S``
granules a lane then takes ``4 S + 4 (1 + L) + 8`` cycles, and the stream
runs at ``24 S / (4 S + 4 (1 + L) + 8)``, or ``6 S / (S + L + 3)``,
symbols a cycle. For 320-symbol tables (a stop of 86 cycles) that is 5.93
symbols a cycle at ``S`` = 2,048, 5.74 at 512 and 5.09 at 128, so a stream
of short tensors falls well below the rate within a tensor. The formula
holds while each tensor is long enough to hide the next tensor's loads.
For shorter tensors the ingress and the loader set the pace, because for
every tensor the ingress divides ``N`` and passes the three tables to the
loader at a beat every four cycles before it deals the chunks, so the rate
falls faster. The table gives the measured tensor period and the rate,
for the codes described under Throughput. The period is the mean spacing
of the egress tlast beats from the second tensor's to the last but one's,
in a stream of eight tensors (six for ``S`` of 1,024 and more). In a
longer stream the figures for 16-symbol tables from ``S`` = 16 to 128
settle 3 cycles lower after the first six to nine tensors (77 in place of
80, and so on).

======= ======= ================= ============= ================= =============
``S``   ``N``   cycles a tensor,  symbols a     cycles a tensor,  symbols a
                ``L`` = 20        cycle         ``L`` = 1         cycle
======= ======= ================= ============= ================= =============
4       12      288               0.33          56                1.71
16      48      310               1.24          80                4.80
32      96      336.2             2.28          144               5.33
64      192     390.8             3.93          272               5.65
96      288     476               4.84          400               5.76
128     384     604               5.09          528               5.82
256     768     1,116             5.51          1,040             5.91
512     1,536   2,140             5.74          2,064             5.95
1,024   3,072   4,188             5.87          4,112             5.98
2,048   6,144   8,284             5.93          8,208             5.99
======= ======= ================= ============= ================= =============

The formula gives every period from ``S`` = 96 on for ``L`` = 20 and
from ``S`` = 16 on for ``L`` = 1. Below that the period depends on the
code lengths, because the data beats pass through the ingress, so the
first rows hold only for codes of these lengths. With SERIAL_LOAD set no
lane stops, and a stream of tensors of 16 or more granules a lane takes
``4 S + 12 (1 + L) + 11`` cycles a tensor (8,455 at ``S`` = 2,048 and
``L`` = 20).
