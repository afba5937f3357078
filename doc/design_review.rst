Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was shown with a failing case, and the plan was fixed
before the RTL was written. A later review of the plan added the cases
S1 to S4, and a review of the parts that changed during the RTL work (the
decode loop, the table flops and the stream rules) added V1 to V10. The last column names the bench run (``+test=NAME`` in
``tb/README.rst``) or the flow run in ``runs/`` that covers each one.

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
R1  Every input registered: the egress         serious  ``m_axis_tready`` drives the load enables of the bench ``backpressure``;
    register can't tell whether the previous            output register and skid entry in its own        tready path in the placed
    beat moved, so it duplicates, loses or              cycle (about 540 ps at SS after the input        timing report
    halves the rate                                     delay), the one exception to the port rule
R2  Left-justified 12-bit limits: a complete   serious  13-bit limits (816 table flops a lane)           bench ``formats``
    code's last limit of 4096 reads as 0, so                                                             (complete_codes case)
    every longest code decodes as an error
R3  A bubble of k cycles at each segment end   serious  descriptor and next segment's first two words    bench ``workload``
    caps literal decode at 8 x 256/(256+k)              read ahead, register-driven window switch        (FIGURE symbols_per_cycle)
R4  A prefetch rule that asks for a word       serious  the segment's remaining word count waives the    bench ``formats`` and
    beyond the segment waits for the next               refill once its last word is in the window       ``backpressure``
    tensor and hangs at every tensor end
R5  At a half flip, in-flight pairs use the    serious  a half bit travels with each pair through every  bench ``backpressure``
    new half's flops, and the freed half can            stage; a half is freed only when no valid stage
    be overwritten under them                           carries it
R6  A truncated tensor leaves lanes waiting    serious  on an early tlast the ingress completes open     bench ``errors``
    for words behind the next header                    segments with padding and writes abort
                                                        descriptors; every lane zero-fills
R7  Token and byte counts that disagree shift  serious  byte count at the segment end and a token past   bench ``errors``
    a lane silently; an empty segment leaves            the chunk end are lane errors with zero fill
    a lane short and the merge borrows
R8  A bad table in one lane, dropping the      serious  only a bad header beat drops a tensor; a bad     bench ``errors``
    tensor, strands the other lanes                     table is that lane's error
R9  Synchronous reset behind ports and closed  serious  reset ORed into every gate enable; handshake     bench ``reset_core``, ``reset_transfer``,
    clock gates: a beat is taken in reset and           outputs ANDed with the synchronizer output;      ``reset_apb``, ``reset_both``
    a gated lane never resets                           minimum reset length specified
R10 Output buffers stacked four high overflow  serious  two rows of four in the east arm; symbol-table   first placement, ``runs/``
    the arm, and the fit rests on a 2% band             column needs S of 170 um
R11 Decode channel at 81% to 93% density       serious  column widths from a density budget, APB block   first placement density
    while the east arm sits at 32%                      moved to the east arm                            by region, ``runs/``
R12 The decode loop with its fanout stages     serious  refill decided from the pointer register,        placed timing at SS,
    is past its budget                                  duplicated pointer and length registers,         ``runs/``
                                                        parallel pointer candidates
R13 An INT8 tail still buffered when a BF16    minor    every output-buffer fill is tagged with its      bench ``backpressure``
    header arrives is regrouped as BF16                 format, count and tensor-last flag
R14 The loader's write bus and ST1's enable    minor    counted in the plan; ECO room kept at both       ECO run (not yet built)
    logic also cross the table columns                  symbol tables' pins
R15 At three lanes a tensor can end with the   minor    the turn restarts at lane 0 for each tensor      bench on ``dcmp_l3``
    merge's turn at lane 2                                                                               (three-lane cases)
R16 A core reset alone cuts an egress packet   minor    the specification requires the neighbours'       bench ``reset_core``
    without tlast                                       stream ports to be reset with the core
R17 Egress register latency against the 625 ps minor    not taken: port budgets count from the mean      sign-off ``clocks`` check
    output delay, from an ideal clock                   arrival, and port registers stay on the
                                                        balanced tree
S1  tlast inside the tensor header: lanes      serious  every lane zero-fills its whole share; the       bench ``errors``
    that never got a table hang the ECO                 loader marks the current and later lanes'        (early tlast in lane 0's
    revision, or get out of step in the base            halves loaded and bad and flips them as after    symbol list)
                                                        a normal load
S2  A flipped granule count in one chunk       serious  the ingress derives each chunk's granule count   bench ``errors``
    header shifts a lane against the others             from the tensor length; a different field is a   (granule counts 63, 65)
                                                        lane error
S3  A count above 320 loses the position of    serious  each lane's symbol count is in the checked       bench ``errors``
    the next lane's table                               header beat, and the loader steps by it          (count 400 in lane 0)
S4  Zero words that complete a truncated       serious  the ingress reports where padding starts; a      bench ``errors``
    segment decode as the all-zero code's               code that reaches a padding word is a WORDS      (early_tlast_zero_code)
    symbol                                              fault
V1  An APB access to a core register when      serious  the APB block sees the core reset through its    bench ``reset_transfer``
    the core reset starts waits through the             own synchronizer and ends a waiting access with  (reset in every cycle of
    reset and then performs a stale write               pslverr; after its reset the core side serves    a core-register access)
                                                        a request only after seeing it low
V2  Outcome of an access in flight at a core   minor    specified: completes normally or with pslverr,   bench ``reset_core``
    reset was not specified                             and an access just after the reset completes
V3  Early tlast on a chunk header: WORDS       minor    specified: every good segment has a WORDS fault  bench ``errors``
    fault or plain zero fill was ambiguous              and sets its lane bit                            (early_chunk_header)
V4  Bits past a segment's end come from the    minor    already handled: the prefetched word is masked   bench ``errors``
    prefetched word, so a WORDS fault could             to zero when no segment word is left, from       (err_words)
    read as CODE                                        registers outside the loop
V5  A chunk header fault raised by the         minor    already handled: the verdict travels in the      bench ``errors``
    ingress would be reported out of stream             lane's descriptor and the lane raises it, only
    order, after a later lane fault                     as its first fault of the tensor                 (err_overrun_then_chunk)
V6  At three lanes a beat takes two granules   minor    plan corrected; the merge takes four granules a  bench on ``dcmp_l3``
    from one lane                                       beat in turn                                     (three-lane cases)
V7  The plan's error summary implied that a    minor    plan corrected                                   none needed
    late tlast zero-fills
V8  Table flops hold a limit and an offset,    minor    plan states the equivalence and the flop count   bench ``formats``
    not the first code and base index
V9  How late irq follows a clearing write      minor    specified: IRQ_STATUS within 4 apb_pclk cycles,  bench ``registers``
    was not specified                                   irq one cycle later
V10 How long the ready outputs stay low after  minor    specified: up to four cycles of their clock      bench ``reset_core``,
    reset was not specified                                                                              ``reset_apb``
=== ========================================== ======== ================================================ ==========================

Closure findings
----------------

A reading of the landed project before closure gave the findings C1 to C6 of this group,
and timing the final layout with the kit's corner spread gave C7. A reading of release 1.0
for tapeout gave C8 to C10, a reading of release 1.2 gave C11 to C13, and a reading of
release 1.4 gave C14 to C17, and a reading of the three-lane derivative's first sign-off
gave C18 to C22. Simulation of release 1.5 at four and three lanes gave C23 to C25, faults
of RTL shared by every level. The last column names the run that now covers each.

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
C1  Three surviving mutants were said to be    minor    each survivor listed in ``tb/README.rst``; the   sign-off ``mutants`` on
    harmless but not listed, and one of them            input buffer model stops a run on a read and a   commit e411bb7: 28 of 30
    (lane 0's input buffer read enable held             write of one word at one edge, which catches     and 20 of 20 caught; two
    high) was visible at a macro pin                    the read enable; the other two are argued        survivors argued
C2  The scan shift run of the final netlist    minor    the run moved to the team's simulator, whose     ``make checks
    ran in an open simulator, although the              command line is a make variable in ``tools/``;   CHECK_STAGE=final``
    team's simulator covers that step and no            the chain count and netlist path come from make  (16 chains, 0 mismatches)
    failure of it was recorded                          variables, so the ECO level can reuse the check  and ``make
                                                                                                         check-scan_shift-bad``
C3  The APB master always dropped psel between minor    back-to-back groups of local and core reads and  bench ``registers`` and
    transfers, so the setup phase right after           writes, W1C clears, PERF_CLEAR and SCRATCH       ``random`` (seeds 1 to 3)
    an access phase, on which taking transfers          writes, and groups across a core reset and an
    on psel alone rests, was never run                  APB reset; no failure found
C4  ``LANES = 3`` had no simulation run        minor    the testbench reads the lane count from          bench on ``dcmp_l3``, in
                                                        ID; every case has a three-lane variant          ``make ci``
C5  The freeze layout went into detailed       minor    global placement keeps a 3.24 um band beyond     ``runs/route_overflow.rst``
    routing with 20 gcells of global-route              each ST0 halo at 50% density, where M6 over the  (20 gcells to 0);
    overflow, all at the ST0 pin faces                  table columns was full; since commit 7656d0e     ``runs/macro_derate.rst``
                                                        beyond each ST1 halo too, and the gaps between   (7 gcells with the SRAM
                                                        the table rows stay empty during global          margin, 0 with these)
                                                        placement
C6  The sign-off record gave slacks but no     minor    the release record quotes the worst setup path   ``runs/release_signoff.rst``
    path, so the hold margin could not be               at SS and the worst hold paths at FF in both
    placed on an SRAM pin or a flop                     modes; none ends on an SRAM pin
C7  Paths into and out of the SRAMs were       minor    every layout stage times the macros' arcs with   ``runs/macro_derate.rst``
    closed with the constraints' 10% on the             1.47 late and 0.72 early, the kit's RVT flop's   (-11.6 ps before, closed
    typical-only views, while the kit's flops           ratios, in place of the 10%; sign-off keeps the  in the layout of 4922438)
    spread 42 to 53% from typical to SS; with           10%
    that spread two ST0 read paths of the
    final layout failed by 11.6 ps
C8  Hold at the SRAM pins had no margin:       minor    the kit's flops need less hold at FF than at     ``runs/sram_hold.rst``;
    the worst hold path of 1.0 (+3.2 ps)                typical, so the macros' 50 ps stands; the        release 1.1 run
    ends on lane 3's OB0 ``wd_in[0]``, and              stages after the clock tree scale the macros'    (``runs/release_1_1.rst``):
    the flow's view was 2.5 ps more                     hold checks by 1.14, the largest flow-to-sign-   worst SRAM pin +12.5 ps
    optimistic there than sign-off's                    off gap over 770 SRAM pins (6.7 ps) rounded up
C9  The ECO's worst setup path (+11.6 ps)      minor    the patch reads critical base nets through a     ``runs/eco_loop.rst``;
    runs from lane 2's ``active`` into its              copy with slack or a buffer of its own; gates    release 1.1 run
    pointer: the patch loaded the four                  join each lane's advance term once (wide gates); (``runs/release_1_1.rst``)
    ``active`` flops, taking 67 to 98 ps                the layout stage cuts scan chains after shared
    from every lane's paths into the pointer            buffers and repairs near the change to 30 ps
C10 The team's equivalence tool had not        minor    the ECO proof passes with the ECO synthesis'     ``runs/eco.rst``
    decided on the ECO netlist (4,317                   hints, which keep the final netlist's register   (*Equivalence of the ECO
    registers unpaired)                                 names; the old failure was a wrong patch; a bad  netlist*); ``make
                                                        input is found unequal                           equiv-eco``, ``equiv-eco-bad``
C11 The README listed the default mutant       minor    each survivor gets a better test or a written    sign-off ``mutants`` on
    draw's survivors but not the second draw's          argument; the README lists every survivor of     the ECO RTL, ``--seed 2``:
    on the ECO RTL, six of them unanalysed              both draws                                       29 of 30 (``tb/README.rst``)
C12 CI took 20.9 minutes beside other runs,    minor    the fourth level's CI steps are its bench and    the release 1.4 record's
    and a fourth level adds steps                       its early checks only                            CI runs
C13 ``make signoff`` printed overriding-       minor    the checks take ``CHECK_BUILD``, so each target  the release 1.3 and 1.4
    recipe warnings for the ECO level                   has one recipe                                   runs, no such warning
C14 The metal revision's second draw was       minor    the draw was run again on the current bench,     ``f4_m1_seed2``: 29 of 30,
    listed with eight survivors, six not                and the text gives what it shows                 survivors 26, 96 and 101
    analysed, against the ECO section's text                                                             (``tb/README.rst``)
C15 ``dcmp_m1``'s clock skew rose 4 ps with    minor    each sink's arrival compared on both layouts;    ``runs/clock_coupling.rst``
    no clock wire moved                                 coupling of new wires to held trunks is the      (``make clock-arrival``)
                                                        cause; the derivative's tree takes double
                                                        spacing on every clock net
C16 The README said the two-at-a-time          minor    the README gives the 79.8 minutes of a clean     README
    ``make signoff`` had not been timed                 clone of 444c221
C17 The README's ECO cell count was stale      minor    216 of 400, as the release runs give             README
    (207)
C18 The team's equivalence tool gave no        minor    traced to the job's ``free`` x: at three lanes   ``make equiv-l3`` (29 s)
    answer on ``dcmp_l3``; four runs of one             the reference writes an x for reads that can     and ``equiv-l3-bad``
    approach left 3,352 registers unpaired              pass the end of three-entry arrays; the job      (199 s) in ``make
                                                        takes ``dont_care`` at three lanes, and proofs   signoff``; ``make
                                                        show no such read is used from reset             l3-index-proofs``
C19 ``spare_u15_nand2_0`` of ``dcmp_l3``       minor    every spare of the derivative keeps a free site  ``make
    could not be reached by the pin-access              on each side through each legalisation; the      l3-spare-access-clean``:
    trial                                               trial found M2 wiring of other nets over its     209 of 209 reached
                                                        pins, no clock wire within 1.5 um
C20 Five three-lane mutant survivors rested    minor    formal runs at three lanes: mutant 5 proved      ``make l3-mutant-proofs``
    on arguments, one not proved                        equivalent; 6 and 23 proved at both ends of the  (617 s) and ``-bad``;
                                                        descriptor path, not through the input buffer;   ``make
                                                        4 shown to move beats by a cycle; 102 not        l3-mutant-counterexample``
                                                        attempted; the four stay listed                  (``tb/README.rst``)
C21 The specification's stream rates for       minor    ``short_streams`` at three and four lanes; the   ``make
    short tensors had no test                           four-lane figures joined the specification; one  bench-short-streams``;
                                                        three-lane row (``S`` = 64, ``L`` = 20) misses   sign-off's four-lane
                                                        by 1.2 cycles and is listed                      benches
C22 A CONTROL write in the first-beat window   minor    the bench probes the core's first beat and the   ``make
    (M7) was never aimed at                             synchronized write, steers the write into the    bench-control-window``:
                                                        window and counts the hits                       8 hits on ``dcmp_m1``
                                                                                                         and ``dcmp_l3``
C23 A core reset 7 to 26 ns after the core     major    the read word and the request words have no      ``reset_read_answer``,
    answered a SCRATCH read ended the read              reset, since each is read only under its         ``reset_write_request``
    with 0 and no ``apb_pslverr``                       synchronized handshake                           in sign-off's bench
C24 STATUS read 0 for one cycle between the    major    a lane is busy while it holds a descriptor, a    ``status_busy_sweep`` in
    loader's last write and a lane's start              read in flight or unread input words             sign-off's bench
C25 A token pair with a zero run took two      major    the expander takes the pair whole when it fits   ``run_pairs`` in sign-off's
    cycles, 4.01 symbols a cycle in place of 8          in the cycle's 8 bytes                           bench: 8.000 and 6.000
=== ========================================== ======== ================================================ ==========================

ECO revision
------------

The ECO revision's plan was reviewed against the base RTL of the table
port, the loader and the decode lane, and the cases E1 to E7 were worked
through it before the patch was written. An independent review of the
plan and specification alone, after the patch, added E8 to E15. Each of
them was worked through the patched RTL and run as a directed check on
both revisions, where the finding could be run. The bench runs named in the last
column run on the bench builds of both revisions (``tb/README.rst``), and a
name in parentheses after a run is one of its cases.

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
E1  A stall taken in the write cycle comes     serious  the table port's ``hold`` register stops the     bench ``eco_overlap``
    two stages late: a lookup in flight meets           loop a cycle after the request; the grant waits  (all 16 entries of every
    the write at the macro, or the grant drops          for empty address registers (it can refuse one   list beat, with and
    between a beat's third and fourth write             cycle, see E8); the loader requests a            without egress
    and entries 12 to 15 are lost with no               lane only while it holds a beat, so the lane     back-pressure)
    error; a stall decoded from the write is            stops for runs of writes, ``4 (1 + L) + 2``
    combinational into the advance enable               cycles a table
E2  T1 long, T2 short, T3 behind: T3's table   serious  grant and stall only while the lane's loaded     bench ``eco_overlap``
    overwrites T2's loaded but unused table,            flag is clear; the flag is set by the table's    (eco_short_after_long,
    and a stall or start gated on ``hold``              last write and cleared by the tensor start; the  with and without
    deadlocks lane 0 or the loader                      start waits only on the flag                     back-pressure)
E3  tlast on lane 1's counts beat while lane   serious  the tensor start, which is the flip, waits on    bench ``eco_overlap``
    3 is idle: lane 3 flips before the abort            the flag, so the abort walk marks the half that  (eco_early_idle, then a
    walk marks its half, its flag stays set             lane 3 will use                                  good tensor)
    and the next load is refused forever
E4  The base netlist folded the constant       minor    the term stays a register output (``hold``); the ECO run's timing at
    stall out of each lane's advance enable,            patch lists the base nets that the ECO reaches   SS: loop 122.8 to 173.3
    so the ECO reaches the decode loop's                (plan, ECO)                                      ps with the SRAM margin
    enable fan-out, not only the table port                                                              (2028f0f)
E5  A loaded flag on a half's or the lane's    minor    the flags are on the ungated ``clk`` with the    bench ``eco_overlap``
    gate misses the done write or the flip,             table port's other control registers
    and a lane waits forever at a boundary
E6  The overlap's throughput is unmeasured:    minor    both figures specified for both revisions: gap   bench ``eco_throughput``
    a stream of 320-symbol tables stalls each           ``16 (1 + L) + 11`` against 6 cycles, and
    lane 86 cycles inside the tensor                    ``32 S / (4 S + 4 (1 + L) + 2)`` within a tensor
                                                        in the ECO revision
E7  The throughput paragraph says a table is   minor    specification gives each revision its own        none needed
    written only after its lane finished the            wording, PERF_LOAD and PERF_CYCLES, and the
    previous tensor, which the ECO revision             order of TABLE events
    breaks
E8  A grant without an empty index stage: the  serious  wrong: the grant also needs empty address        directed checks f1_list_gap (T2's table
    request drops for one cycle between list            registers, so write 2 waits one cycle and P      beats one every 5 to 8 cycles) and
    beats (or a credit returns just before              reads the macro alone. The loader's ready        f1_credit (periodic egress ready), *ECO
    it), the loop advances pair P, the first            follows a beat's third write, when hold has been revision, RTL* in ``runs/``; bench
    write goes in with P in the index stage             up two cycles, so the fourth write is always     ``eco_overlap`` (eco_paced at 4 to 8
    and P meets write 2 at the macro, or the            granted. The grant can drop for that one cycle,  idle cycles, eco_credit)
    grant drops and entries are lost                    which the plan, specification and table port
                                                        comment denied. Corrected there
E9  PERF_CYCLES counts cycles in which any     minor    holds: specification gives about 4 (1 + L) + 2 a eco_throughput_320 (+344 over four
    lane decodes, so staggered stalls add               tensor when the lanes' stops are staggered, at   tensors) and f2_abort_walk
    about 86 a tensor, not 4 x 86                       most LANES (4 (1 + L) + 2) a tensor, and the
                                                        abort walk's 3 cycles a lane
E10 A lane starts T2 while the loader waits on minor    holds: specified the order (start and flip, then f3_start_wait (gap 89, lane 0 stop 83
    its flag with T3's beat: the 86-cycle               flag clear, hold and first write in the next     cycles); bench ``eco_overlap``
    stop's place against T2's first pair, and           cycle), a gap of 4 (1 + L) + 5 (89 at L = 20)    (eco_short_after_long, egress data
    its count in PERF_CYCLES, were not                  before the first pair, counted in PERF_CYCLES    only, the gap is not seen at the ports)
    specified                                           from the lane's first segment
E11 Equal register values in both revisions    minor    holds: the claim is limited to streams without   f4_event_order (ECO TABLE at cycle 2198,
    fail for streams with writes or a core              register writes or core reset, and the example   CODE at 2567; base CODE at 2481, TABLE
    reset during the stream (a clear at the             is given under event order                       at 2654); bench ``eco_overlap``
    first irq sees TABLE first in the ECO                                                                (eco_event_order, read at the first irq)
    revision and CODE first in the base)
E12 The ECO's reach is wider than stated: the  minor    holds: plan lists each module and net that the   final ECO run of 2028f0f:
    loader's request rule, the start waiting            patch changes, the loader's place in the layout, 320 of 400 cells added or
    on the flag, the advance enable fan-out             and where the cell count against the 400-cell    moved
                                                        limit goes
E13 The new flops' scan chain and reset value  minor    holds: plan states reset to 0 on the core reset  final run of 2028f0f: scan
    were not given                                      (RTL checked), stitching into the clk chain by   shift of the ECO netlist
                                                        the table port, and the scan shift and four-     (16 chains, 0 mismatches),
                                                        state reset runs on the ECO netlist              four-state reset of the
                                                                                                         ECO RTL; bench
                                                                                                         ``reset_core``
E14 The load-hiding argument rests on an upper minor    holds: specification states the lower bound that eco_throughput_320 (lane 3 flag 345
    bound: 128 words are at most 455 cycles of          hides lane l's load, about l (4 (1 + L) + 3)     cycles after that write, 194 before its
    decode at 9-bit codes (460 stated) and 341          cycles of decode left at lane 0's first counts   last pair); bench ``eco_throughput``
    at 12-bit codes, below the 348-cycle load           write                                            (gap 6 with 320-symbol tables)
E15 Figures: E6's 87-cycle stall, the 51.7%    minor    stall is 86 (87 is the loader's time a lane), E6 *Sign-off pass* and *ECO revision, RTL*
    utilization, the pin spacings and the               corrected. 51.7% holds for the 9,185 um2 of the  in ``runs/``, the pin table
    decode loop's 1,100 ps budget                       layout at 191.16 um, 9,234 um2 was the 178.2 um
                                                        layout, plan names both. Pin spacings and the
                                                        1,040 ps budget with the 5% late derate
                                                        corrected in the plan
=== ========================================== ======== ================================================ ==========================

Speed grade
-----------

The plan for the 900 MHz speed grade (``dcmp_900``) and its limits were
reviewed against the budgets, by reading the requirements, the plan, the
limits and the released revisions' run records, constraints and flow
settings. Nothing was run for the review. Each case below was taken into
the plan before the level was built, and the last column names the run
that covers it (``runs/speed_grade.rst`` and ``runs/release_1_2.rst``).

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
G1  The egress ready path keeps its 625 ps     serious  the plan states the 900 MHz budget (about 400    slack by path group at
    budget, so at 1.111 ns it keeps about               ps) and lists this fan-out among the levers;     placement, route, final
    400 ps of the 540 it had, a 26% cut                 its slack is reported at every stage beside the  and sign-off: +205.2,
    against 11% for internal paths, and no              loop's                                           +39.3, +39.3, +44.6 ps,
    release record gave its slack                                                                        sign-off's worst path
G2  Utilization was left out of the speed      serious  the 52% band holds on ``dcmp_900``, about 90     ``scripts/utilization.py``
    grade's checks, so a layout at 54% would            um2 above the released ECO layout; Vt swaps and  on the final layout:
    pass, although the table faces have no              placement first, upsizing paid for by area       52.03%, 9,248.6 um2
    routing to spare                                    recovered elsewhere                              (+6.3 um2)
G3  The setup gap was taken from sign-off's    minor    the plan gives the gap by group in the flow's    slack by path group in
    view of the loop alone, while the flow              view: pointer paths about 59 ps, SRAM-launched   both views, 1.1 layout
    repairs in its own view, where the worst            about 94 ps, close decision and gate enables     at 900 MHz against the
    paths are the close decision and a                  about 75 ps                                      speed grade (-93.3 to
    clock-gate enable                                                                                    +27.3 ps in the flow)
G4  The limits counted each SRAM at its 800    minor    each SRAM counts 2.03 mW in the speed grade's    sign-off ``ir`` on the
    MHz power, judging the IR check too                 limits                                           ``dcmp_900`` layout:
    kindly by about 4.5 mW over 20 macros                                                                1.41% (9.9 mV)
=== ========================================== ======== ================================================ ==========================

Metal-only revision
-------------------

The plan for the spare-cell pool and the metal revision ``dcmp_m1`` was
reviewed for failures in operation, at resets and mode changes, and
against the budgets, by reading the requirements, the plan, the released
RTL of the table port, loader, APB block and decode lane, the ECO patch,
the specification and the release records. Nothing was run for the
review. The last column names the test or run that covers each case.

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
M1  The released testbench stops on the metal  serious  the testbench takes the revision under test      the bench on the RTL of
    revision at once (ID 0xDC0D01 expected),            (``DCMP_M1``) with its ID and register map; the  every level, coverage and
    and its random write to 0x034 completes             released levels keep their 0x034 probe, the      mutants on ``dcmp_m1``
    on ``dcmp_m1`` and can leave SERIAL_LOAD            metal revision probes 0x038                      (``tb/README.rst``)
    set for every later case
M2  Release 1.2's layouts have no spares, so   serious  two releases: 1.3 is the pooled base layers,     checksums in the release
    the pool is new base layers, and a metal            signed off with checksums of each final DEF,     1.3 record; ``make
    change built on a rebuilt start is tied to          netlist and GDS; 1.4 starts from the 1.3 ECO     same-build`` against them
    nothing released                                    layout, whose rebuild is first shown equal to    as the metal stage's
                                                        them; the speed grade stays unpooled             first step (release 1.4)
M3  A core reset clears CONTROL, so after a    serious  the specification makes software write CONTROL   ``serial_reset``: CONTROL
    recovery reset a tensor offered at once             again after a core reset, and wait for that      reads 0 after the reset,
    finds SERIAL_LOAD clear, and the rewrite            write to complete, before it starts the DMA      rewritten, stream at once,
    finds busy high and is refused                      read engine; an APB-domain copy was not taken,   serial gap 348
                                                        as it adds a crossing and an apb_pclk spare
M4  Incremental routing of the changed nets    serious  route them in a scratch session with every       the own wiring check on
    moves neighbouring wires and clock trunks,          other net, clock nets first, held as special     the ``dcmp_m1`` DEF and a
    and the frozen clock_tree item compares             wiring, and splice their wiring in; a check of   bad copy, skew and hold
    only cells, places and sinks, against a             the project's own holds every other net to its   at FF against the ECO
    hold margin of +8.4 ps at FF                        start wiring                                     revision's (release 1.4,
                                                                                                         ``runs/metal_revision.rst``)
M5  A pool of 1% of the cell area with dense   serious  0.4% uniform, dense groups only at the table     ``scripts/utilization.py``
    clusters exceeds the headroom to 52.5% on           ports and the APB block, no area from the hold   and hold at FF on the
    every level, and its named source of                cells, no pool on the speed grade                pooled levels
    recovered area, the hold delay cells,                                                                (``runs/spare_pool.rst``)
    carries the thinnest margin
M6  Where the change gates the table port      minor    it goes on the ``hold`` flop's input; a lane     the E2 and E3 streams with
                                                        leaves idle only once its flag is set, which     SERIAL_LOAD set
                                                        drops the grant, so a promised fourth write is   (``serial_streams``)
                                                        always granted
M7  STATUS busy rises a cycle or two after a   minor    the specification states the window and why a    ``make
    tensor's first beat, so a CONTROL write             write in it is safe (every lane idle)            bench-control-window``,
    in that window still takes effect                                                                    through core probes (C22)
M8  Spare gates are dont_touch, so a metal     minor    the metal stage lifts dont_touch on each spare   the metal stage's patch
    stage cannot rewire them as they stand              that it rewires                                  session (release 1.4,
                                                                                                         ``runs/metal_revision.rst``)
M9  The dense groups take free sites at the    minor    the ECO patch's added and moved cells and the    ``runs/spare_pool.rst``
    table ports that the ECO's patch used               overflow at the table faces are reported again
=== ========================================== ======== ================================================ ==========================

Three-lane derivative
---------------------

The plan for ``dcmp_l3`` and its limits were reviewed for failures in
operation, at limits and errors, and against the budgets, by reading the
requirements, the plan, the released RTL and patches, the floorplan and
outline scripts, the flow settings, the testbench and the release records.
Nothing was run for the review. The last column names the test or run that
covers each case.

=== ========================================== ======== ================================================ ==========================
id  failing case                               severity fix                                              covered by
=== ========================================== ======== ================================================ ==========================
L1  At S = 169.02 um an output-buffer pair     serious  the level's output-buffer channel is 7.56 um,    floorplan stage at
    with the released 8.64 um channel needs             and lanes map to rows by the nearest band        169.02 um; utilization
    42.08 um of a 41.58 um half arm, and the            (``OB_SLOTS``), set before ``S`` was fixed       52.03% on the routed
    stage maps lanes to rows by lane / 2                                                                 layout
                                                                                                         (``runs/three_lane.rst``)
L2  At S = 169 um the back channel is 3 um,    serious  widths from a density budget: decode channel     density by region at the
    the APB block's released place is in the            31.32 um, back channel 9.85 um; table rows on    first placement; APB cells
    notch, and the table column's gaps stay             their band floors, gaps at half density, the     in the top pocket
    empty                                               APB block in the pocket under the north edge     (``runs/three_lane.rst``)
L3  The three-lane throughput goals are        serious  three-lane workload tensors of 2,048 granules    bench on ``dcmp_l3``: 6.000
    judged on cases that cannot fail them               a lane, bounds of 5.925 and 23.25 in the bench   and 23.837; ``make
                                                                                                         bench-slow-copies``: 12.39
                                                                                                         bytes and 5.911 symbols
                                                                                                         fail (``tb/README.rst``)
L4  A lane count set only in the RTL's         serious  level settings file ``flow/three_lane.mk``;      ``make l3-synth``: 15
    default reaches neither synthesis nor the           ``flow/lane_check.py`` after synthesis           macros, check passes;
    team's proof                                                                                         ``make
                                                                                                         l3-lane-check-bad``
                                                                                                         refuses the base's
L5  CI has no room for a fifth level           serious  the derivative's bench replaces the three-lane   CI on an idle machine: 15
                                                        bench build; its coverage and mutants run in     steps in 1,214 s
                                                        ``make signoff``                                 (``runs/three_lane.rst``)
L6  Tensor units differ by format, and a       minor    the specification states 12, 48 and 24, and the  model tests at three lanes;
    stream of short tensors runs below the              stream rate with the stall of 4(1+L)+2 cycles    bench ``eco_throughput``
    within-tensor rate                                  a table load                                     stream period
L7  The rotation register into the egress      minor    reported as path groups of their own             ``make l3-path-groups``
    data register and the header's divider                                                               (``scripts/README.rst``)
    were never placed
=== ========================================== ======== ================================================ ==========================
