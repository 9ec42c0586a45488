203 Top: lane checks and bank mapping ahead of the request register
===================================================================

With the ports and test controls settled in run 202, the worst paths of the
top were those of the lane-group stage into the blocker matrix. Synthesis had
reported the same stage, with the lane picks fanning out 33 to 44 ways, and
named two remedies: work out each lane's bank before the request register,
or copy the pick registers. This run tried both.

Paths
-----

The worst paths of run 202 started at the request head and ran through the
swizzle term, the slot select, the bank and row compares and the prefix OR of
the matrix::

   u_request_queue.head_data[54]/QN -> u_lane_group.g_slot[21].g_blocker.blocker[20]/D   +43.5
   u_config_core.applied[1]/QN      -> u_lane_group.g_slot[31].g_blocker.blocker[30]/D   +50.2

Of the 400 worst register paths, 331 started at the request head, 13 at the
applied configuration and none at the picks, which the repairs had buffered.

Change
------

The request port now computes each lane's alignment, range and space check,
bank and row on the way in, and the request queue holds the lane's row, bank
and byte offset and its check bit in place of its address. The applied
boundary and swizzle change only while no request or fill is queued, so a
queued lane never holds a stale bank, and a request accepted before
``req_ready`` falls still uses the old configuration in all its lane groups.
The slot expansion is left with the select alone. The picks went from four
copies to eight, one for every four slots.

Each queue entry grew by 31 bits, but the lane logic now exists once ahead of
the queue, so the cell count fell. The testbench passed all twelve runs of the
design's list in the four-state simulator after each step, and nine more
runs with other seeds (random, configuration, swizzle, both resets,
conflicts, access).

Results
-------

Timed on the synthesized netlists with ideal clocks and no wires, so that
placement does not blur the comparison:

=================================== ========= ========= ===========
figure                              before    lane map  + 8 picks
=================================== ========= ========= ===========
cells                               19,856    19,539    19,601
registers                           3,647     3,709     3,737
slack, request head to matrix (ps)  +112.7    +141.5    +142.1
slack, picks to matrix (ps)         +122.6    +112.7    +121.0
slack, configuration to matrix (ps) +110.6    no path   no path
setup WNS placed, flow mode (ps)    +43.5     +35.9     +34.1
=================================== ========= ========= ===========

The change takes about 30 ps of logic off the head's paths and removes the
configuration from the stage, but the placed figures do not show it. The
same netlist read between +17 and +34 ps when only the places of a few dozen
buffers changed (run 204), and the worst paths still start at the request
head's row bits, whose own way to the compares never passed the swizzle.
The change is kept for the margin it leaves the clock tree and routing in
this stage, and because it costs no cells.

The pipeline table of the specification puts the swizzle, range and
alignment check at edge 2, while the RTL now does them ahead of the edge 1
register. Equivalence of the new netlist with its RTL was not checked.
