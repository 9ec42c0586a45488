303 Collector: global route through the SRAM columns
====================================================

The collector was taken from the tree of run 301 to global routing on M2 to
M6. With the platform's reserve (0.35 on M2, 0.20 on M3, 0.25 above) the
router ended far over capacity. 80% of the die was over what detailed
routing can fill, up to 383% at (58.1, 70.7) um, with 39,261 gcell edges
short by 3.8 tracks each, and 3,119 nets had to cross the line x = 79.2 um
over 1,607 tracks.

Cutting the reserve to 0.15 on M2 and 0.05 above changed little. The
horizontal layers are full and the vertical ones are not (usage, with the
overflow count of the router's table in brackets):

======= ================== ==================
layer   reserve 0.25       reserve 0.05
======= ================== ==================
M2      117.1% (66,009)    85.8% (35,075)
M3      77.2% (11,480)     65.1% (2,362)
M4      110.9% (58,835)    89.8% (31,055)
M5      79.8% (16,953)     67.7% (4,059)
M6      129.0% (78,068)    101.5% (37,227)
total   98.4% (231,345)    79.7% (109,778)
======= ================== ==================

The cause is the SRAM arrangement. The two rows of eight fragment SRAMs
stand one above the other, 28 um each with 4.32 um between them, so a
vertical cut through any column meets 60 um of SRAM in a die 91.5 um tall.
There only M6 runs east to west, between the partition's own straps, and
M2 and M4 are left with 31 um. The returns from both inner bank groups
(2 x 1,056 bits) enter at the west and east edges and the store beat to them
(2 x 1,024 bits) leaves there, so most of the collector's wiring runs east
to west across the columns. The worst gcells lie in the 4.32 um gap between
the rows, which every east-west route that avoids M6 has to take.

We stopped before detailed routing: 40,690 gcell edges short by 4.5 tracks
each do not close, as run 302 showed for the bank group at a far smaller
overflow. A change to the floorplan is needed, and the one that costs the
least is to move row B by half a column pitch (10 um), so that no vertical
cut meets more than one SRAM. Each SRAM keeps a channel of its own, and the
SRAM band then blocks 28 um of height at any cut instead of 60.

The newer placement, which meets timing before the tree (+12.5 ps at the
slow corner, -82.6 ps after the tree and its repair), was taken through the
same steps and routes worse still: 95.4% usage, M2, M4 and M6 at 108%, 108%
and 114%, and 59,948 gcell edges short, up to 906% at (73.0, 44.5) um.

=================== ============= ============== ===============
figure              reserve 0.25  reserve 0.05   newer placement,
                                                 reserve 0.05
=================== ============= ============== ===============
WNS slow, tree (ps) -68.2         -90.4          -82.6
WNS slow, GR (ps)   --            -347.6         -456.3
hold fast, GR (ps)  --            -37.3          -34.9
GR usage            98.4%         79.7%          95.4%
worst gcell         383%          364%           906%
gcell edges short   39,261        40,690         59,948
overflow            231,345       109,778        245,283
DRC count           not routed    not routed     not routed
cell area (um2)     9,319         9,590          9,432
=================== ============= ============== ===============

Not checked: detailed routing, extraction, views and sign-off of the
collector, which all wait for the floorplan.
