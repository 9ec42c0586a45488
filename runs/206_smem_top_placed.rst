206 Top: placement on the current partitions
============================================

The partitions were placed again in the same build with their current flow
and RTL, and the top was placed from their new abstracts. The bank groups
came out wider, so the die is now 596.0 x 136.5 um (4.37 to 1). Two changes
of the shared placement steps bear on the top:

* The scan stitcher now starts and ends each chain on the flop nearest to its
  scan pins. For the top's own chains these are pass-status flops in the
  west end, so those chains need no retiming flops. The top's placement step
  adds them only where a chain ends more than 100 um from its port, which
  leaves the 28 partition chains and 56 flops.
* Setup repair before the top's own step already takes SLVT cells, so that
  step no longer sets it.

Results
-------

=================================== ========= =========
figure                              run 201   run 206
=================================== ========= =========
setup WNS, flow mode (ps)           -725.9    +72.1
setup TNS, flow mode (ns)           -879.9    0
setup WNS, functional mode (ps)     -723.5    +83.7
setup WNS, shift mode (ps)          n/m       +178.6
grant loop slack (ps)               n/m       +195.9
hold WNS, ideal clocks (ps)         -5.1      -9.6
global route overflow               157,291   267
top cells (taps aside)              27,657    26,905
top cell area (um2)                 3,597     3,513
top core utilization                57.4%     58.2%
west end utilization                9.9%      15.4%
SLVT share                          0.4%      2.7%
=================================== ========= =========

(n/m: not measured.) The functional and shift figures were read with the
timer of the open tools on the placed DEF, the others with the router's own,
all at the slow corner with scan flops, clock gates, derates and uncertainty
and with ideal clocks. The worst paths::

   u_lane_group.pick[20] -> u_lane_group.g_slot[9].g_blocker.blocker[7]            +72.1
   u_core_reset/stage_2 -> fill_ready                                              +100.6
   u_lane_group.g_slot[22].g_blocker.blocker[21] -> u_resolver.store_beats[2]      +130.6
   u_config_fabric.transfer_copy[2] -> u_admission.request_open  (bound 1000 ps)   +177.1
   u_status.stat_tag[2] -> scan_out[0]                                             +256.8

The grant loop, from one pending-mask register to another, took 745 ps
against 941 ps required. The global route, run only to read the congestion,
left 151 crowded gcells, nearly all in the south margin between the west end
and bank group 0, where the routes from the west end turn east, at up to
137% of what detailed routing fills with ease.

The floorplan check passed, with chains of up to 453 flops, and the early
sign-off run on this DEF passed its lock, taps, exceptions, constrained and
sdc checks. The testbench passed all twelve runs of the design's list in the
four-state simulator on the current RTL.

Not checked: hold, which waits for the clock tree; paths into and out of the
partitions, which have no timing view yet; detailed routing; and equivalence
of the netlist with its RTL. The top's step took 71 s from floorplan to
placement on four threads, after 5.6 minutes for both partitions.
