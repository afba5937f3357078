First route of the whole block
==============================

The first clock tree and route of the four-lane block (S = 178.2 um) came
out of the clock tree stage at +50.1 ps of setup slack at SS and +5.0 ps
of hold at FF, and stopped in detailed routing::

  [ERROR DRT-0073] No access point for g_lane\[0\].u_ob1.u_mem/rd_out[0] (fakeram7_128x64).
  2163 pins have none ... 2163 pins of blocks lie on no track of their layer

A trial of the same stages on a smaller netlist had also shown 1,295
router violations, 1,256 of them at the input buffers' pin face and 4
between the two symbol tables of each lane.

Three causes were found, and the floorplan was changed for each.

* Macros were snapped to the 0.27 um rows, which leaves their M4 pins 6
  to 18 nm off the 48 nm M4 tracks. The floorplan now puts each macro at
  a height where its first signal pin's centre lies on an M4 track, read
  from the track grid by query, and the macro check tests that instead of
  the row grid.
* The kit's ``fakeregfile_128x64`` abstract runs its M4 supply rails from
  x = 0.048 um, 24 nm from the signal pins at x = 0 to 0.024 um, and about
  a quarter of the pins lie in line with a rail. Any wire on such a pin
  breaks M4 spacing. The flow writes a run-time copy of the abstract
  (``flow/macro_views.py``) with the rails from 0.1 um, where its own M4
  obstruction starts, and sign-off reads the same copy.
* ST0 and ST1 of a lane stood 20 nm apart, which broke M4 spacing between
  their own shapes. ST1 now stands 0.216 um (four sites) further east.

Sign-off's electrical check on the trial also asked for a buffer at every
switching port, so placement now runs ``buffer_ports`` after the scan
chains are stitched (321 input and 310 output buffers).

With these, ``make gds`` ran from synthesis to GDS in 5 min 14 s on 8
threads.

======================== ========== ========== ========== ========== ===========
stage                    SS setup   SS hold    FF setup   FF hold    shift hold
======================== ========== ========== ========== ========== ===========
placement (ideal clocks) +47.5 ps   +21.8 ps
clock tree               +42.7 ps   +26.6 ps   +315.9 ps  +5.7 ps    +5.7 ps
route, extracted         +35.3 ps   +14.1 ps   +358.6 ps  +7.2 ps    +6.5 ps
======================== ========== ========== ========== ========== ===========

Detailed routing ended with 0 violations, global routing with 4 gcells of
overflow, and the antenna check found nothing. The final netlist has
57,908 standard cells (1.4% SLVT), 3,838 taps and 93,780 fill cells. Port
registers sit at most 12.9 ps from the mean clock arrival.

The routed cell area is 9,234 um2, which is 65.1% of the free area at this
side, against the 52% target. The side is therefore fixed at RTL freeze
from this area (``rtl_freeze.rst``).
