205 Top: tie column east of bank group 3
========================================

The outer bank groups run the same netlist as the inner ones, so their
``chain_in`` buses, 1,056 pins each on the edge that faces away from the
collector, are tied low at the top. Bank group 0's ties stand in the west end,
6 um from the pins. Bank group 3's edge lay 1 um from the die's edge, with no
rows nearer than the south margin, so its ties stood there and every tie net
climbed the 1 um strip along the die's edge to its pins. A global route of
run 204, run only to read the congestion, showed nearly all of its overflow
there::

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 880% near (568.9, 46.7) um.

Fix
---

The top's outline now ends 1.62 um further east, and the rows of that strip,
beside bank group 3's edge, take the ties next to their pins. The die grew
from 573.0 to 574.7 um, and its aspect from 4.20 to 4.21 to 1.

Results
-------

=================================== ========= ========= =========
figure                              run 201   run 204   run 205
=================================== ========= ========= =========
setup WNS, flow mode (ps)           -725.9    +56.5     +66.0
setup TNS, flow mode (ns)           -879.9    0         0
setup WNS, functional mode (ps)     -723.5    n/m       +71.3
setup WNS, shift mode (ps)          n/m       n/m       +211.9
grant loop slack (ps)               n/m       +207.1    +186.0
hold WNS, ideal clocks (ps)         -5.1      -9.6      -11.3
global route overflow               157,291   42,617    1
top cells (taps aside)              27,657    n/m       26,953
top cell area (um2)                 3,597     n/m       3,521
top core utilization                57.4%     58.4%     58.4%
west end utilization                9.9%      15.6%     15.6%
SLVT share                          0.4%      3.2%      1.8%
=================================== ========= ========= =========

(n/m: not measured.) The functional and shift figures were read with the
timer of the open tools on the placed DEF, the others with the router's own.
The most crowded place is now in the top core, at 135% of what detailed routing
fills with ease, and 4.5% of the die is over 100%. The placer's own estimate
still reads 6.8 times its target in the worst bins, so it overstates the
crowding that a global route finds.

The worst paths are now::

   u_request_queue.head_data[312] -> u_lane_group.g_slot[20].g_blocker.blocker[17]  +66.0
   u_resolver.pending[1] -> u_resolver.meta_last                                    +90.6
   u_core_reset/stage_2 -> fill_ready                                               +92.0
   u_config_fabric.transfer_copy[5] -> u_admission.fill_open  (bound of 1000 ps)    +211.0

The grant loop, from a pending-mask register to another, took 742.6 ps
against 928.6 ps required. The scan ports are 362 ps (``scan_out``) and
423 ps (``scan_in``) clear. The floorplan check passed, with chains of up to
455 flops, and the early sign-off run on this DEF passed its lock, taps,
exceptions, constrained and sdc checks.

Not checked: hold, which waits for the clock tree; the partitions' ports,
which have no timing view yet; detailed routing; and equivalence of the
netlist with its RTL.
