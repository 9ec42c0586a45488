401 Bank group: first routed layout and sign-off
================================================

The bank group was carried from the placement with the bank row at
y 34.56 um (on the M4 pin grid) through the clock tree, global and detailed
routing, the GDS, the timing views and the abstract, and the whole sign-off
command was run on it. The router found access to every bank pin this time,
but the layout is far from clean. The horizontal layers are full across
the whole die, and the detailed router stopped after its first pass with
335,084 violations.

Global route
------------

At global route the bank group is short of horizontal tracks almost
everywhere, not only at the bank row. The router's table, at the platform's
reserve of 0.25::

    Layer         Resource        Demand        Usage (%)
    M2              238601        276518          115.89%
    M3              325811        280242           86.01%
    M4              239243        287707          120.26%
    M5              280292        245528           87.60%
    M6              190037        253655          133.48%
    Total          1273984       1343650          105.47%

    86% of the die asks for more than detailed routing can fill, up to 567%
    near (76.4, 73.0) um ... 44976 gcell edges short of free tracks
    (7.5 tracks a crowded gcell)

The horizontal demand on M2, M4 and M6 is 817,880 tracks, 87% of their raw
capacity over the whole die, while the vertical layers need 64% of theirs.
In run 302 a global route at 73.6% of the capacity left by a reserve of
0.05 already ended with 29,317 router violations, so no reserve can make
this one route. The picture
``pictures/smem_bank_group_congestion.png`` shows the gcells over capacity
(light yellow at 100%, dark red at 200% and more, the banks in grey). The
worst of them lie over and beside the bank pairs east of x 50 um, where
the crossbar's traffic meets the feedthroughs.

We compared four sets of global-route reserves on the same tree. The count
of short gcell edges is measured against what detailed routing can fill, so
it hardly moves with the reserve, and the lower reserve only packs more
wire into the crowded places and costs slack:

=================== =========== =========== =========== ===========
reserve             M2 0.15,    0.25 every  M2 0.35,    M2 0.45,
                    above 0.05  layer       M4 and M6   M4 and M6
                                            0.25, else  0.35, else
                                            0.15        0.25
=================== =========== =========== =========== ===========
GR usage            85.4%       105.5%      104.0%      119.3%
gcell edges short   45,478      44,976      45,236      45,352
tracks over 115%    253,462     240,363     245,913     239,978
worst gcell         548%        567%        558%        548%
WNS slow, GR (ps)   -248.9      -218.7      -217.8      -194.4
hold fast, GR (ps)  -8.9        -5.9        -6.5        -8.4
=================== =========== =========== =========== ===========

``flow/route.tcl`` now keeps the platform's 0.25 on every layer, which gave
the fewest short edges in both partitions (see run 402 for the collector).

Detailed route
--------------

The router's first pass left 780,678 violations, its clean-up 335,084, and
it then stopped, as no later round could part the 34,765 nets that meet::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    Cut Spacing          0      0      0   6648      0   7230      0  12384      0
    eolKeepOut       19416      0   8064      0  14081      0  13640      0   6892
    EOL              10287      0   3388      0   3987      0   4042      0   1617
    Short            66095      0  21413      0  23459      0  42974      0  48562

      2169 at ( 56.44 62.71 ) - ( 70.74 87.28 ): more nets than tracks
      1396 at ( 55.52 33.97 ) - ( 73.47 37.29 ): more nets than tracks

The route is now capped at six rounds, which it does not reach here. The
whole routing step took 2 min 13 s on four threads.

The router's own extraction refuses a layout with shorts, so the routed
timing and the timing views are now read from the DEF in OpenROAD, whose
extraction takes the layout as drawn (``flow/views.tcl``). Those figures
count every short as two separate nets, so they are rough.

Sign-off
--------

The whole sign-off command ran in 53 minutes on four jobs, beside the
collector's run, in under 8 GB. Its verdict, with the failing
items (the rest are in the excerpt ``signoff_smem_bank_group.txt``)::

    FAIL  lvs          6 of 7 items passed, 327 s
            fail shorts: 44 shorts: _00002_ to _00003_ to _00004_ to _00005_, chain_in[10] to chain_in[1] to chain_in[2], ...
    FAIL  electrical   7 of 13 items passed, 832 s
            fail slew/func/SS: 201 pins over; worst merge_offsets[14]$_DFF_P_/D 0.4067 ns (at most 0.32), ...
            fail slew/func/TT: 60 pins over; worst st_out[690] 0.0777 ns (at most 0.05), ...
            fail slew/func/FF: 34 pins over; worst st_out[690] 0.07561 ns (at most 0.05), ...
    FAIL  slack        33 of 36 items passed, 832 s
            fail setup/func/SS: -0.17511 ns (at least 0), st_in[724] to g_bank[3].u_slice.u_sram/u_ram/wd_in[20]; 330 of 4272 endpoints miss, by 24.75 ns in all
            fail output_setup/func/SS: -0.080211 ns (at least 0), chain_in[81] to ret_out[81]; 1543 of 2602 endpoints miss, by 19.83 ns in all
            fail output_setup/func/TT: -0.018851 ns (at least 0), st_in[891] to st_out[891]; 6 of 2602 endpoints miss, by 0.05612 ns in all
    FAIL  routing      4 of 37 items passed, 2671 s
            fail rules/Lef58CutSpacingTable/V5: 8519 in .../routing/violations.txt: ...
            fail rules/Short/M2: 6773 ...
            fail shorts: 187083 shorts: st_out[752] to st_out[754] on M2 at 0.369 81.045 um, ...
    FAIL  drc          3 of 10 items passed, 2838 s
            fail rule/M4.S.2: 2460 of 'Min. horizontal spacing between M4 : 40nm' at (72.93, 96.73) ...
            fail rule/V5.S.1-2-3: 2853 of 'Min. spacing between V5 : 33nm' at (74.48, 93.58) ...
            note: 41598 markers lie in 15 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for smem_bank_group: run once with --record, and commit it
    SIGNOFF FAIL smem_bank_group (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical, record; ...

The routing check counts 83,335 markers over 32 rules, 187,083 traced
shorts and no opens, and
the drc check 8,622 markers over seven rules (M2.S.6, M3.S.6, M4.S.2,
M5.S.2, M6.S.2, V4.S.1-2-3 and V5.S.1-2-3), all spacing faults of the
router's crowded wires.

Everything else passed, among it placement, grid, macros, parasitics,
corners, clocks, sdc, constrained, exceptions, power (41.6 mW) and IR drop
(0.28%, 1.9 mV), besides the function and logic checks. Hold is met at
every corner, by 1.7 ps at the fast one.

The setup misses are paths whose wires the router detoured round the
crowded places. The worst runs from ``st_in[724]`` into the write data of
bank 3, with a port buffer (BUFx2) driving 26 fF at 211 ps of slew::

    0.4000    0.6553 ^ input external delay
    0.1208    0.8098 ^ port_buffer_3707/Y (BUFx2_ASAP7_75t_R)
    0.1490    0.9587 ^ _26296_/Y (AO21x2_ASAP7_75t_R)
    ...
    0.0037    1.3180 ^ g_bank[3].u_slice.u_sram/u_ram/wd_in[20] (fakeram7_256x32)
             -0.1751   slack (VIOLATED)

and 1,543 of the 2,602 feedthrough outputs miss their budget at the slow
corner, by up to 80 ps (``chain_in[81]`` to ``ret_out[81]``).

=================== ========== ========== ========== ========== ==========
figure              placed     tree,      global     routed,    sign-off
                               repaired   route      OpenROAD
=================== ========== ========== ========== ========== ==========
WNS slow (ps)       -12.0      -71.2      -218.7     -66.6      -175.1
WNS typical (ps)    --         --         --         -3.1       -18.9
WNS fast (ps)       45.8       28.1       -17.6      30.2       9.1
hold slow (ps)      14.5       21.5       17.7       -27.7      19.1
hold typical (ps)   --         --         --         -21.2      12.3
hold fast (ps)      0.8        10.0       -5.9       -17.0      1.7
gcell edges short   --         --         44,976     --         --
router violations   --         --         --         335,084    83,335
utilization         --         57%        --         --         57.3%
=================== ========== ========== ========== ========== ==========

Slack at placement, after the tree and at global route is the flow's own
estimate. The
routed column comes from the timing views' sessions, which leave out the
ports' driving cell, and read hold 19 to 47 ps worse than sign-off.
The router and sign-off's fresh check count violations differently
(335,084 against 83,335 markers).

The hold repair behind the tree also resized 34 port buffers into HB delay
cells (none were there at placement). At the collector that went much
further (run 402).

What it needs
-------------

The feedthroughs and the crossbar want more horizontal tracks than M2, M4
and M6 hold across the whole die, not only over the banks. The fix is in
the floorplan or the partitioning, not in the router's settings: a layer
above M6 for the feedthroughs (M7, with the top's grid moved to M8), a
taller and narrower partition, or fewer bits across it.

Not checked: the views against the top (the top was not run), and timing
with the shorts mended. The IR drop and power figures are of a layout with
shorts, and the DRC and LVS failures follow from the router's violations.
