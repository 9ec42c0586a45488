302 Bank group: routing does not close
======================================

The bank group was taken from the placed database with the bank row at
y 58.32 um (WNS -360 ps at placement) through the clock tree of
``flow/cts.tcl`` and then routed on M2 to M6. With the platform's global
routing reserve of 0.25 (0.35 on M2) the global route failed. The router
counted 3,884 nets that must cross the line x = 52.4 um against 3,160
tracks across it, and its congestion table ended::

    Layer         Resource        Demand        Usage (%)
    M6              180997        193459          106.89%
    Total          1172728       1092262           93.14%

The cut at x 52.4 um runs through the bank row, where the banks block M1 to
M4 over 42 um of the 126 um height and only M6 crosses them east to west.
Every feedthrough (``pass``, ``st`` and the return chain, about 2,600 bits)
and the read crossbar have to pass there. The reserve was cut to 0.15 on M2
and 0.05 above, which the cut can just carry (about 5,200 raw tracks). The
global route then ended with 73.6% usage and 32 gcell edges short, by 0.9
tracks each.

Detailed routing did not close. The count fell from 69,206 to 27,300 in the
first three rounds and then stalled, and the router gave up after eight
rounds with 29,317 violations left, most of them end-of-line keep-outs and
shorts on M2 and M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    eolKeepOut        3593      0   1671      0   3678      0   1598      0    508
    Short             1934      0   1591      0   1512      0   1707      0   1224

The worst places lie along the north and south edges of the bank row
(y 57 to 60 and 99 to 103 um), where the crossbar's vertical traffic enters
the bank row over the banks on M5 and the horizontal traffic squeezes past
them, with up to 102 violations in a window of 2 um. Extraction then
refused the layout for its 6,477 shorts, so there is no routed timing. The
routed database and DEF were written before extraction, and sign-off judged
them::

    PASS  placement, grid, macros     N/A  antenna (the kit has no antenna rules)
    FAIL  routing   4 of 37 items passed: 34,801 router violations, 7,743 shorts, 0 opens

The same flow was run on the newer placement with the bank row at
y 35.10 um on top of the pass band (WNS -30 ps at placement, -60 ps after
the tree). Its global route was far worse, 89% usage and 50,466 gcell edges
short by 8.2 tracks each, with the pass band over 100% on M2, M4 and M6.
Detailed routing stopped at once, as it found no access point for 600 of
the banks' pins, ``rd_out``, ``wd_in``, ``addr_in``, ``ce_in``, ``we_in`` and
``clk`` alike.

35.10 um is not on the M4 track grid that the banks' pins need. Heights that
are multiples of 2.16 um (34.56 or 36.72 um) keep rows and M4 tracks in
step, as 58.32 um did.

The final flow keeps every port buffer through setup repair, where the
first run let it remove some 7,500 buffers. On the same placement that made the
global route worse (76.7% usage, 1,437 gcell edges short), and the router
stopped after its first pass with 157,407 violations, 32,562 nets meeting
in more places than further rounds could part.

Sign-off of that DEF passed placement, grid and macros again and failed 36
of the 40 routing items, with no opens. The routed database, DEF, GDS and
picture in the build folder are those of this run.

=================== ========== ========== ========== ========== ==========
figure              row 58.32, row 58.32, row 58.32, row 35.10, row 58.32,
                    reserve    reserve    final      reserve    density
                    0.25       0.05       flow       0.05       0.42
=================== ========== ========== ========== ========== ==========
WNS slow, tree (ps) -155.7     -155.7     -133.7     -59.6      -140.0
TNS slow, tree (ns) -239.0     -239.0     -121.0     -69.6      -138.5
WNS slow, GR (ps)   --         -339.6     -313.7     -249.1     -722.0
hold fast, GR (ps)  --         -6.9       -21.3      -9.1       -0.4
GR usage            93.1%      73.6%      76.7%      89.0%      76.2%
gcell edges short   1,871      32         1,437      50,466     179
router violations   --         29,317     157,407    stopped    --
sign-off markers    --         34,801     65,786     --         --
sign-off shorts     --         7,743      74,710     --         --
cell area (um2)     6,234      6,234      6,371      6,593      --
route run time      32 s       8 min 12 s 2 min 34 s 26 s       --
=================== ========== ========== ========== ========== ==========

A lower density does not help. The first placement was placed again, as
an experiment outside the flow, with routability-driven global placement
at a target density of 0.42 in place of 0.55. Its global route came out
worse, 76.2% usage and 179 gcell edges short, because the same die then
carries longer wires. The 3,884 nets across the cut through the bank row
take three quarters of its raw horizontal tracks (about 5,200), and 2,600
of them are feedthroughs, which run from edge to edge whatever the die's
width. The partition needs
fewer horizontal bits across it, more height, or a layer above M6 for the
feedthroughs, and the M4 grid fix above for the moved bank row. Not checked: routed timing at either corner, the views, DRC and
LVS of the GDS, which was streamed from the failing DEF only to test the
stream script.
