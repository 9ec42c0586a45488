201 Top: placement on the unchanged flow
========================================

The top was synthesized again from the RTL in which the bank groups take no
parameter override, so the router read the netlist as written and the
floorplan made no copy of it. The partitions were placed first in the same
build, and the top was placed from their abstracts with four threads. The
result repeats the first top placement in kind: the worst paths are test
controls and scan ports, and slews behind the repairs are far over the
library's limit.

Failing paths
-------------

At the slow corner, with ideal clocks and the flow's own mode, setup read
-726 ps and -880 ns in all. The worst groups were these::

   scan_en -> u_lane_group.g_slot[26].g_blocker.blocker[17]/SE  -725.9   (slew at SE 906 ps)
   u_lane_group...blocker[10]/QN -> scan_out[6]                 -723.5
   scan_in[7] -> u_fill_queue.spare_data[249]/SI                -624.5   (functional mode too)
   blocker[10]/QN -> u_resolver.pending[23]/D                   -470.9   (functional mode)
   u_resolver.pass_error[19] -> u_status.stat_error[19]         -435.9
   u_fill_drops.gray[10] -> u_fill_drops.u_sync/stage_1[10]     -278.9   (bound of 1000 ps)
   test_mode -> fill_ready                                      -237.7

Diagnosis
---------

Five causes stood behind these paths.

* In the flow's mode ``scan_en`` and ``test_mode`` were timed at 1 GHz to every
  scan flop, clock gate and reset bypass. Their input delay on ``hclk`` also
  fell under the bound of the clock crossings, so the same path showed in two
  groups. Both sign-off modes hold these ports by case analysis, so no
  sign-off check ever sees these paths.
* The scan ports stand on the west edge, 200 to 570 um from the flops and
  partitions that they serve, and the functional mode keeps their 500 ps
  budgets. The timer checks the scan input of a scan flop with ``scan_en``
  held at 0 as well, so ``scan_in`` fails there just as ``scan_out`` does.
  The tail flop of chain 6 drove 36 fF of wire to its port, which also slowed
  its functional paths into the resolver.
* The legalizer keeps cells that belong to no group out of the top core and
  the west end. Every repair buffer and tie cell that the repairs had put
  there was moved to the south margin, by 12.6 um on average and by up to
  228 um, and the wire length grew by 57%::

     average displacement       12.6 u
     max displacement          227.8 u
     delta HPWL                   57 %

* The flow repairs slew, load and wire length, but not timing.
* No output has a slew limit, so the repairs left small drivers on long wires
  to ports (``RSZ-9982``, the slowest ``scan_out[21]`` at 3.7 ns).

The placer's routing estimate read 6.9 times the target in its worst bins.
A global route of this placement, run only to read its congestion, put
14 of its 18,547 crowded gcells in the top core. The rest lay over bank
group 3 (12,590, up to 933% at its east edge), over bank group 0 (3,717) and
in the south margin (1,892), where the routes of the outer groups' tied
``chain_in`` pins and of the scan ports run.

Results
-------

=================================== ===========
figure                              run 201
=================================== ===========
setup WNS, flow mode (ps)           -725.9
setup TNS, flow mode (ns)           -879.9
setup WNS, functional mode (ps)     -723.5
hold WNS, ideal clocks (ps)         -5.1
global route overflow (edges)       157,291
top cells (taps aside)              27,657
top cell area (um2)                 3,597
top core utilization                57.4%
west end utilization                9.9%
SLVT share                          0.4%
=================================== ===========

The fixes followed in run 202. The shift mode was not timed here, because
the SDC's ``return`` in that mode stops ``read_sdc``.
