First full sign-off run
=======================

The whole sign-off (``signoff run signoff/dcmp.toml``, 35 min on 8 cores)
ran on the first routed layout at S = 178.2 um (``first_route.rst``).
Verdict ``SIGNOFF FAIL``: 24 checks passed, five failed.

Passed, with their main figures: lock, design, bench (12 runs), coverage,
mutants (27 of 30, 20 of 20 in control logic), gatesim (24 runs on both
netlists), size (49,058 logic cells), equiv, rtl, placement, grid,
routing (0 router markers), macros, power (103.1 mW at TT, 90.4 mW of it
in the SRAMs), ir (0.92%, 6.5 mV), lvs, corners, parasitics, slack (setup
+40.7 ps at SS, hold +7.3 ps at FF, both modes), clocks (skew 27.9 ps,
latency 260 ps, port registers 11.4 ps from the mean), sdc, constrained,
exceptions and goals.

The failures, with the report lines::

  FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]]
                     what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
  FAIL  crossings    fail unlisted/func: 1054 crossings with no [[crossing]] entry
                     fail reset/rst_n: apb_presetn to u_apb.irq: stage 1 of 2 (u_apb.irq)
                     must feed one flip-flop of its own clock and nothing else ...
  FAIL  electrical   fail slew/func/SS: 11 pins over; worst load_slew7209/A 0.4807 ns (at most 0.32)
  FAIL  drc          fail rule/M7.W.2: 14 of 'Max. horizontal width of M7 : 640nm'
                     fail rule/V6.S.1-2-3: 3536 of 'Min. spacing between V6 : 45nm'
  ERROR record       runs/signoff.csv has no row for dcmp

Diagnosis and fix of each:

* The two low address bits are ignored by the specification, and the APB
  slave takes a transfer on ``psel`` since the reset fix of the bench, so
  ``apb_penable`` is redundant. They are listed under ``[[allow]]`` with
  that reason.
* Synthesis had built each reset synchronizer's test bypass as an OA222
  whose consensus term (pin OR second stage) keeps the raw reset in the
  cone of every register even with ``test_mode`` held at 0. The bypass is
  now one kept AO21 cell, second OR (test_mode AND pin), which is the same
  function because the asynchronous clear holds the second stage low while
  the pin is low. The handshake's synchronizers and held words got their
  ``[[crossing]]`` entries.
* The 11 slew misses are all on the ``scan_en`` tree (an INVx1 driving ten
  buffers across the block), whose routed load came out about 50% above
  the placement estimate. Repair now keeps a 30% slew and 10% load margin
  at placement, after the tree and on the global routes.
* M6 and M8 both run east to west, so the grid's M6-to-M8 connection laid
  M7 along whole straps (188 um) with wide-cut V6 arrays 34 nm apart. The
  grid now reaches M8 from the vertical M5 straps through via stacks with
  spread cuts, and the M8 straps are 0.576 um wide so that the M6 and M7
  pads of the stacks stay under 0.64 um.
* ``runs/signoff.csv`` is written by the run with ``--record`` on the final
  layout.

The routed cell area (9,234 um2 by the project's utilization script, 9,122
um2 by sign-off) was 65% of the free area at this side, so the side was
fixed at RTL freeze (``rtl_freeze.rst``).
