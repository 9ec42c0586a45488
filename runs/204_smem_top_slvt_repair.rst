204 Top: partition pin buffers held in place, SLVT in the repairs
=================================================================

Run 203's placement showed slew faults at the buffers that drive the
partitions' scan outputs::

   scan_out_pin_buffer_21/A              320.0  634.5 -314.5 (VIOLATED)

The buffer of bank group 3's ``scan_out[0]`` was placed under its pin at
x = 526 um, but stood at x = 214 um after placement, with 312 um of
unbuffered wire from the pin. A trace through the top's placement steps
showed that the first legalization moved it: the buffer was not on a legal
site, and along a net with no timing the legalizer found every place on the
straight line to the loads equally good. ``set_dont_touch`` alone kept it
from the repairs but not from the legalizer (+26.0 ps). Each such buffer now
goes on the nearest free legal site below its pin and is fixed there. That
cleared the slew faults, and setup read +16.7 ps, again on the request-head
paths into the blocker matrix.

That stage spread over 17 to 43 ps between runs whose netlist was the same,
so its margin rests on how the repairs size it. The stage, and the grant
loop, were planned in the fastest cells, and the flow had barred SLVT from
every repair so that a partition's share could only fall. The top's share
was 0.3%, far under the 35% allowed, so the top's own repairs may now use
SLVT.

============================== ========= ========= =========
figure                         run 203   pins held + SLVT
============================== ========= ========= =========
setup WNS, flow mode (ps)      +34.1     +16.7     +56.5
setup TNS, flow mode (ns)      0         0         0
grant loop slack (ps)          +150.5    n/m       +207.1
hold WNS, ideal clocks (ps)    -9.6      -9.6      -9.6
top core utilization           n/m       n/m       58.4%
west end utilization           n/m       n/m       15.6%
SLVT share                     0.3%      n/m       3.2%
============================== ========= ========= =========

(n/m: not measured.) The grant loop is the path from a pending-mask register
to a pending-mask register, through the OR of the pending mask, the hand-over
and the load select: about 720 ps against 929 ps required.

A global route of the last placement, run only to read its congestion, gave
an overflow of 42,617 with 13,302 of 13,631 crowded gcells over the east
edge of bank group 3, up to 920% of what detailed routing fills there, and
22 in the top core. Run 205 deals with that edge.
