503 Collector: fragment SRAM rows apart in x
=============================================

The collector's sixteen fragment SRAMs stood in eight columns of two, one
above the other, 28 um each with 4.32 um between them. A vertical cut through
any column met 60.3 um of SRAM in a partition 91.5 um tall, and there only
M6 runs east to west, so the store beat and both returns, which cross the
partition from edge to edge, were left with M2 and M4 over 31 um (run 303).

The two SRAMs of a column now stand at opposite ends of its 20.1 um pitch:
in the western half the upper one at the east end facing west and the lower
one at the west end facing east, mirrored in the eastern half. Every SRAM
keeps a channel of 11.8 um at its own height for its pins, and no vertical
cut meets more than 28 um of SRAM. Both layouts were placed from the same
netlist and globally routed with the flow's reserve of 0.25 (figures from
the router's table):

=============================== ============= ==============
figure at global route          stacked       apart in x
=============================== ============= ==============
M2 usage                        120.5%        111.2%
M4 usage                        121.0%        114.1%
M6 usage                        165.0%        151.7%
horizontal demand M2 + M4 + M6  1,033,033     958,865
overflow (tracks)               378,046       346,036
gcell edges short               58,601        54,102
worst gcell                     894%          705%
WNS slow (ps)                   -127.7        -98.1
=============================== ============= ==============

Horizontal demand fell by 7% and the global-route slack rose by 30 ps, so
the flow takes the new arrangement (``flow/macros_smem_collector.tcl``). It
does not make the collector routable: the horizontal layers still carry 89%
of their raw tracks, because the store beat and the two returns cross the
whole width (design review row 20). Not checked here: detailed routing,
which follows in the sign-off build (run 602).
