202 Top: scan retiming, test controls and timing repair
=======================================================

Run 201 left the top with its scan ports, test controls and repair buffers
as the worst paths. This run put a fix for each cause into the top's own
placement steps and constraints, on the same netlist.

Fixes
-----

* Scan retiming. ``flow/place_smem_top.tcl`` gives each of the 36 core_clk
  chains (the top core's eight and the partitions' 28) a scan flop beside
  its ``scan_in`` port and one beside its ``scan_out`` port, in the west end.
  The long wire then runs between two flops and has a full core period, and
  the ports see a flop next to them, in the functional mode as well. Each
  flop adds an inversion, so the pair keeps the chain's polarity. The west
  end's HCLK chain needs none.
* Test controls in the flow's mode. The SDC gives the paths from
  ``scan_en`` and ``test_mode`` the 10 ns shift period, with a comment that
  says why. Both sign-off modes hold these ports by case analysis, so no
  sign-off check sees this exception.
* Region members. Every cell that stands in the top core or the west end when
  it is legalized joins that region's group, so the legalizer leaves it there.
* Timing repair. The top's placement step now repairs setup after the
  repairs of slew and length, each on legal places.
* A slew limit of 150 ps on every output.
* The shift mode of the SDC no longer ends in ``return``, which stopped
  ``read_sdc``. The functional budgets stand in the other branch instead.

First pass
----------

Setup rose from -726 ps to -91 ps, and TNS from -880 ns to -0.18 ns. Two
faults remained::

   [INFO LPN-0116] The worst path runs from HRESETn to HRESP, with slack -90.737.
   scan_out_retime_21/SI     320.00 1944.04 -1624.04 (VIOLATED)

With ``test_mode`` free, the raw reset passes the synchronizer's bypass
straight to the gated ``HRESP``, where the bound of 1 ns on the reset and the
output delay of 1 ns leave nothing. That path exists only with ``test_mode``
high, so the flow's mode gives paths through the bypass the shift period too.
The partitions' scan outputs have no timing view at this stage, so the
repairs could not buffer their wires of up to 520 um. A buffer next to each
such pin now drives the wire.

Second pass
-----------

============================== ========= ========= =========
figure                         run 201   pass 1    pass 2
============================== ========= ========= =========
setup WNS, flow mode (ps)      -725.9    -90.7     +43.5
setup TNS, flow mode (ns)      -879.9    -0.18     0
setup WNS, functional (ps)     -723.5    n/m       +43.9
setup WNS, shift (ps)          n/m       n/m       +100.5
hold WNS, ideal clocks (ps)    -5.1      -9.6      -9.6
top core utilization           57.4%     n/m       57.7%
west end utilization           9.9%      n/m       15.8%
SLVT share                     0.4%      n/m       0.3%
============================== ========= ========= =========

(n/m: not measured.) The functional and shift figures were read with the
timer of the open tools on the placed DEF, with parasitics estimated from the
placement. The worst paths of the second pass were the blocker matrix of
the lane-group stage, at +43.5 ps, and the crossing of the transfer copy into
the admission logic, at +97 ps, with the scan ports 340 to 420 ps clear.

The floorplan check failed on chain 3, whose tail now passed a
``CKINVDCx20`` that the repairs had put on a data net and that the chain
check does not trace. Clock cells are barred from the top's repairs from run
203 on. Hold was not repaired, as the clocks are still ideal, and routing
congestion was not measured in this run.
