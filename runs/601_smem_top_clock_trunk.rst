601 Top: core_clk trunk in the south margin, trees balanced to the partitions
=============================================================================

In run 304 the stock tree builder clocked the whole top from the port. It
ran the branch to groups 2 and 3 through a buffer in the west end, clocked
them 200 ps after groups 0 and 1, and hold repair stopped at its limit after
5,773 buffers. The top now builds its own trunk in
``flow/cts_smem_top.tcl``, which the clock tree stage sources in place of
its own tree builder call. The partitions are the routed ones of runs 401
and 402, with their final abstracts and their slow and fast views, and the
top was placed again on them.

Trunk
-----

The root buffer stands in the south margin beside the ``core_clk`` port
(x 343.9 um). It drives a branch buffer halfway between the middles of the
two pairs of bank groups (x 317.0 um), from which a run of two BUFx12 goes
to the middle of each pair, and one buffer under each group's clock pin
drives that pin alone. Both runs are 196 um long and every pin hangs 53 um
from its pair's middle, so the four groups are balanced by length. The long
trunk nets get double width and spacing. Every trunk cell goes to the
nearest free site of the margin's 13 rows and is fixed there. The margin
was 5.7% full after placement, so ``flow/place_smem_top.tcl`` needed no
change.

The collector's pin buffer stands in the top core's upper rows, under its
pin. It is meant to lead the bank groups by the difference between the two
partitions' insertion delays, so that the registers inside all five are
clocked together:

================= =============================== ==============================
partition         insertion, slow (ps)            insertion, fast (ps)
================= =============================== ==============================
bank group        124.0 to 153.2, mean 138.6      72.6 to 87.9, mean 80.2
collector         160.4 to 221.9, mean 191.2      93.9 to 129.1, mean 111.5
================= =============================== ==============================

The top core has one tap for its eleven clock gates, on the branch, and one
for its other registers, which comes early and hangs with the collector on
a buffer beside the branch. The west end has the same pair of taps behind a
buffer at the west pair's middle. The tree builder builds below the taps,
below every gated net and on ``HCLK`` (``clock_tree_synthesis -clk_nets``)
and leaves the trunk alone. It balances neither the gated trees against
each other nor against the ungated taps (their own latencies ran from 57 to
157 ps), so each of the 14 branches is then measured on its registers and
given delay cells in front, at its tap buffer or its clock gate, until its
mean arrival is one bank-group insertion delay after the bank groups' pins.
The pins are trimmed the same way and by the size of their buffer. All of
this is done at the slow corner on placement estimates. The trunk holds 17
buffers and 11 delay cells.

Arrivals after the tree, placement estimates, in ps:

============================== ====================== ======================
clock pin                      slow                   fast
============================== ====================== ======================
``u_bank_group_0``, ``_1``     200.2, 200.1           118.1, 118.1
``u_collector``                145.1                  81.7
``u_bank_group_2``, ``_3``     200.0, 199.9           117.4, 117.3
bank group registers (+ view)  338.5 to 338.7         197.5 to 198.3
collector registers (+ view)   336.3                  193.2
top core, 3,566 registers      338.2 (329.0 to 346.5) 193.4 (189.0 to 200.2)
west end, 112 registers        341.1 (336.8 to 344.7) 201.9 (200.2 to 202.9)
============================== ====================== ======================

The largest slew at a register clock pin is 33.4 ps at the slow corner. The
balance does not survive global routing. There the router's estimate gives
the west runs twice the wire capacitance of the east ones (33.4 against
17.1 fF on the same 98 um), as the margin west of the top core is crowded,
and reads the pins at 277.6, 274.2, 179.2, 238.0 and 237.8 ps, the top
core at 405.0 ps (379.7 to 436.9) and the west end at 436.9 ps. The
versions tried before, without the trunk rule, read 25 to 36 ps between the
pairs there as well.

Results
-------

================== ========== ========= ========== =========== ============ ==========
figure             304,       placed    tree built repaired,   global route detailed
                   global                          legalized                route
                   route
================== ========== ========= ========== =========== ============ ==========
WNS slow (ps)      -572.8     -155.6    -200.7     -101.2      -183.0       --
TNS slow (ns)      -787.1     -1.53     -2.03      -0.11       -19.8        --
hold slow (ps)     -260.1     -12.4     -64.4      +23.7       +5.9         --
hold fast (ps)     -332.3     -11.6     -47.0      +10.0       -24.9        --
hold buffers       5,773      --        --         4,259       4,259        --
overflow           163,994    --        --         --          31,466       --
gcell edges short  108,317    --        --         --          0            --
router violations  --         --        --         --          --           stopped
top cell area um2  --         3,512     --         3,883       3,883        --
================== ========== ========= ========== =========== ============ ==========

The placed column is timed with the partitions' views and ideal clocks, at
the start of the clock tree stage. Area counts the top's own cells, taps
aside.

Hold repair no longer runs out, and passes at both corners, but still took
4,259 buffers. Counted at the fast corner after the tree, the endpoints
under the repair's 10 ps margin are scan shift paths between the top's own
flops 1,463 (3 with ideal clocks), input ports into the top's registers
1,614 (742), ports into the collector's north pins (``st_data``,
``st_valid``, ``wb_ready``) 508 (none) and other flop-to-flop paths 7. A
shift path that crosses between gated branches has some 100 ps of unshared
clock path, which the 5% derates turn into 10 ps, and an input path compares
the reference register's early latency with the capturing register's late
one, about 20 ps on 195 ps. The collector's north pins have no rows near
them, so their 544 hold buffers were placed in the south margin, 127 um
away. That gives the repaired stage its worst setup path, and at global
route their wires cross the collector on M7::

    500.00  861.63 ^ input external delay
     64.85  926.48 ^ st_valid (in)
    181.31 1107.79 ^ hold13391/Y (BUFx2_ASAP7_75t_R)
     47.67 1155.45 ^ u_collector/st_valid (smem_collector)
   -101.15   slack (VIOLATED)

At global route the worst paths are ``u_resolver.meta_last`` inside the
top core (-183.0 ps) and the same ``st_data`` detours (down to -177.6 ps). The congestion is horizontal, in the top core (up to 142% near
(322.6, 35.3) um) and in the south margin under it and west of it, where
the request pins fan in. The vertical layers are half used or less, so no
layer setting of the top's own was tried.

Detailed routing stops before its first pass::

    [ERROR DRT-0073] No access point for u_collector/st_east[8] (smem_collector).
    3686 pins have none

The partitions stand 5.184 um above the die's edge, which keeps their M4
and M6 side pins on the top's tracks but puts every M2 side pin 54 nm off
the top's M2 tracks (``chain_in`` of the bank groups, ``st_east``,
``st_west`` and ``ret_west`` of the collector). A trial outside the flow,
on the first version of the tree, with M2 track patterns added through
those pins, passed pin access and left 90,185 violations after its six
passes, nearly all shorts and end-of-line spacing on M2 to M6 in the
crowded places above.

With no routed DEF, the GDS merge was checked on the clock tree stage's
DEF. The merged GDS holds the four bank groups and the collector with their
38 and 39 layers, and no cell is empty but the two fake memories. With the
block LEFs given by relative paths, as ``make`` gives them, KLayout does not
find them and makes empty stand-ins, and the two mirrored groups then land
96.9 um west of their places (at x 310.9 and 416.9 um). Given as absolute
paths, all five stand where the DEF puts them.

Open
----

* Pin access of the partitions' M2 side pins at the top.
* A place near the north edge for hold buffers on the collector's inputs.
* Scan chains that keep to one gated branch would save most shift hold
  buffers.
* The block LEF paths of the top's GDS merge.
* The trunk is balanced on placement estimates at the slow corner only.

Not checked: detailed routing in the flow, routed timing, flat timing
across the levels, the shift and functional modes, and sign-off.
