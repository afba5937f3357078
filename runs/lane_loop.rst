Decode loop restructure
=======================

The decode lane was synthesized alone before the rest of the RTL was
finished, at SS (LVT, RVT and SLVT slow Liberty), 1250 ps, 30 ps
uncertainty and 5% derates, with registers kept. Slacks are with ideal
clocks and fanout-based wires, before repair.

The plan's loop ran from the pointer register through the 88-position
shifter, the thirteen decoders, the second-length select and the pointer
candidate select back into the pointer. Its worst path was
``pointer[3]`` to ``pointer[5]`` at 79.5 ps of slack, and the layout
estimate of synthesis gave 46 ps. The shifter outputs each drove 88 to 102
pins, and ``pointer[3]`` drove 74.

We keep the 24 bits at the pointer in a register of their own, in four
copies by load group, so that the decoders read a register. The shifter
now finds the 24 bits after them, beside the decoders, and the next bit
register is a select by the first length and then by the second. A second
change moved the kept-byte count of a pair one cycle later (it was
-70.7 ps behind the fault decision), and a third copied the pointer
register so that the candidate adders and the shifter each have their
own.

============================= ================================== ========
step                          worst loop path                    slack
============================= ================================== ========
plan structure                ``pointer[3]`` to ``pointer[5]``   79.5 ps
bits register, shifter beside ``pointer[3]`` to ``bits[3][14]``  433.0 ps
pointer copied                ``pointer_sum[0]`` to              434.2 ps
                              ``pointer[0]``
============================= ================================== ========

The lane grew from 6,274 to 7,100 cells (693 to 776 um2). At the first
placement of the whole block (``first_placement.rst``) the loop kept 97 ps
with ideal clocks and placement parasitics, worst at
``g_lane[1].u_lane.pointer[6]``.
