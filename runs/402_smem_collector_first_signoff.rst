402 Collector: first routed layout and sign-off
===============================================

The collector was carried from its latest placement (slow-corner slack
+16.6 ps before the tree) through the clock tree, global and detailed
routing, the GDS, the timing views and the abstract, and the whole sign-off
command was run on it. The floorplan is still that of run 303, with the two
rows of eight fragment SRAMs at y 19.44 and 51.84 um in the same columns,
and the layout routes far worse than the bank group's (run 401).

Global route
------------

The collector asks for nearly every horizontal track it has. At the
platform's reserve of 0.25::

    Layer         Resource        Demand        Usage (%)
    M2              246380        329611          133.78%
    M3              384209        372865           97.05%
    M4              290968        387864          133.30%
    M5              339406        340254          100.25%
    M6              232856        339521          145.81%
    Total          1493819       1770115          118.50%

    97% of the die asks for more than detailed routing can fill, up to 881%
    near (73.0, 44.5) um ... 54662 gcell edges short of free tracks
    (6.6 tracks a crowded gcell)

M2, M4 and M6 need 1,056,996 tracks, 98% of their raw capacity over the
whole die, and M3 and M5 73% of theirs. The worst gcells lie along the west
edges of the middle SRAMs, where their pins are (73.0, 44.5 um is the edge
of ``g_sram[13]``), and in the 4.32 um gap between the SRAM rows, which
every east-west route that avoids M6 has to take, as run 303 found.
``pictures/smem_collector_congestion.png`` shows the gcells over capacity.

=================== ============= =============
reserve             M2 0.15,      0.25 every
                    above 0.05    layer
=================== ============= =============
GR usage            98.9%         118.5%
gcell edges short   56,448        54,662
tracks over 115%    332,949       291,342
worst gcell         835%          881%
WNS slow, GR (ps)   -343.5        -278.8
hold fast, GR (ps)  -36.3         -27.2
GR wire length (um) 1,228,598     1,195,314
=================== ============= =============

The platform's 0.25 gave 3% fewer short edges, 12% fewer tracks over 115%
and 65 ps more slack at the slow corner, so ``flow/route.tcl`` keeps it on
every layer.

Detailed route
--------------

The first pass left 2,216,904 violations and the clean-up 481,730, two
fifths of them shorts on M6, and the router stopped there (40,180 nets
meet in more places than rounds can part)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
    Cut Spacing          0      0      0   5630      0  10627      0  25194      0
    eolKeepOut       15192      0   7140      0  11954      0  25948      0  18298
    Short            20662      0  23819      0  17859      0  55071      0 192813

      1736 at ( 71.75 77.24 ) - ( 76.64 82.11 ): more nets than tracks
      1538 at ( 68.39 49.77 ) - ( 78.52 54.76 ): more nets than tracks

M6 carries 34% of the detailed wire (348,135 um), against 19% in the global
route, as the router piles what M2 and M4 cannot take onto the one
horizontal layer that crosses the SRAMs. The routing step took 3 min 5 s on four threads.
Routed timing and the views come from OpenROAD's extraction of the DEF, as
in run 401.

Sign-off
--------

The whole sign-off command ran in 73 minutes on four jobs, beside the
bank group's, most of it in the timing audit of 16,918 endpoints. Its
failing lines (the excerpt ``signoff_smem_collector.txt`` has them all)::

    FAIL  lvs          6 of 7 items passed, 368 s
            fail shorts: 91 shorts: _00001_ to _00002_ to _00008_ to _00010_, meta[120] to port_net_26, ret_east[22] to st_data[1023], ...
    FAIL  routing      4 of 39 items passed, 1803 s
            fail rules/Cut_Short/V5: 7164 in .../routing/violations.txt: ...
            fail rules/Lef58CutSpacingTable/V5: 10364 in .../routing/violations.txt: ...
            and 23 more in report.json
    FAIL  electrical   1 of 13 items passed, 1965 s
            fail slew/func/SS: 617 pins over; worst _25136_/A 0.8741 ns (at most 0.32), port_buffer_1446/Y 0.8721 ns (at most 0.32)
            fail capacitance/func/SS: 13 pins over; worst port_buffer_1446/Y 38.22 fF (at most 23.04), port_buffer_1353/Y 37.2 fF (at most 23.04)
            fail slew/func/TT: 88 pins over; ...
            fail slew/func/FF: 23 pins over; ...
    FAIL  slack        30 of 36 items passed, 1966 s
            fail setup/func/SS: -0.45131 ns (at least 0), ret_west[286] to u_fragment_buffer.g_sram[4].u_sram/u_ram/wdata_in[14]; 791 of 16918 endpoints miss, by 64.05 ns in all
            fail output_setup/func/SS: -0.13311 ns (at least 0), u_store.store_beat[363]$_DFF_P_/QN to st_east[363]; 69 of 3139 endpoints miss, by 1.444 ns in all
            fail setup/func/TT: -0.079893 ns (at least 0), ret_west[286] to u_fragment_buffer.g_sram[4].u_sram/u_ram/wdata_in[14]; 25 of 16918 endpoints miss, by 0.5989 ns in all
            fail output_setup/func/TT: -0.019465 ns (at least 0), u_store.store_beat[363]$_DFF_P_/QN to st_east[363]; 1 of 3139 endpoints miss, by 0.01946 ns in all
            fail hold/func/FF: -0.006957 ns (at least 0), u_writeback.wb_data[94]$_DFF_P_/QN to u_store.g_entry[0].data[614]$_DFF_P_/SI; 37 of 16918 endpoints miss, by 0.0756 ns in all
    FAIL  drc          3 of 10 items passed, 2371 s
            fail rule/V5.S.1-2-3: 4223 of 'Min. spacing between V5 : 33nm' at (145.52, 86.54) ...
            note: 44114 markers lie in 13 rules that stock blocks break too, and are not judged
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for smem_collector: run once with --record, and commit it
    SIGNOFF FAIL smem_collector (not signed off): 22 passed; failed: routing, drc, lvs, slack, electrical, record; ...

The routing check lists 86,076 markers and 262,540 traced shorts, and the drc check 8,908 over the
same seven spacing rules as in the bank group. Placement,
grid, macros, parasitics, corners, clocks, sdc, constrained, exceptions,
power (117 mW) and the function and logic checks passed, and so did IR drop, at 0.69% on VDD (4.8 mV) and 0.66% on VSS. The
hold misses at the fast corner are 37 scan paths from the writeback
registers into the store queue, by up to 7 ps, which the hold repair had
met by 10 ps on placement estimates.

=================== ========== ========== ========== ========== ==========
figure              placed     tree,      global     routed,    sign-off
                               repaired   route      OpenROAD
=================== ========== ========== ========== ========== ==========
WNS slow (ps)       16.6       -81.4      -278.8     -60.3      -451.3
WNS typical (ps)    --         --         --         0.9        -79.9
WNS fast (ps)       50.6       19.1       9.1        32.5       16.3
hold slow (ps)      15.0       14.4       -6.2       -41.0      12.8
hold typical (ps)   --         --         --         -46.2      5.7
hold fast (ps)      0.7        10.0       -27.2      -48.5      -7.0
gcell edges short   --         --         54,662     --         --
router violations   --         --         --         481,730    86,076
utilization         --         65%        --         --         64.7%
=================== ========== ========== ========== ========== ==========

Slack at placement, after the tree and at global route is the flow's own
estimate. The routed column comes from the timing views' sessions, which
leave out the ports' driving cell. They read setup at the slow corner far
better than sign-off does (-60 against -451 ps), which we have not
explained yet, so the views of this layout should not be trusted.

The worst setup path shows a second fault, in the tree step. Its input
buffer is an HB1xp67 delay cell, which drives a 38 fF detour at 872 ps of
slew::

    0.3600    0.6643 ^ input external delay
    0.3962    1.0642 ^ port_buffer_1446/Y (HB1xp67_ASAP7_75t_R)
    ...
             -0.4513   slack (VIOLATED)   ret_west[286] to g_sram[4] wdata_in[14]

Hold repair, with the HB cells freed, resized 623 of the 5,382 port buffers
into delay cells (468 HB1xp67, 65 HB2xp67, 90 HB3xp67), where placement had
none. In the bank group it did so to 34. The port buffers should be kept
from that resizing (``set_dont_touch`` on them around the hold repair in
``flow/cts.tcl``), which this run did not try.

What it needs
-------------

The collector cannot route on this floorplan with M2 to M6. The offset of
the second SRAM row by half a column pitch, proposed in run 303, takes the
gap between the rows out of every east-west route, but the horizontal
demand over the whole die (98% of the raw tracks) shows that it will not
be enough alone: the returns and the store beat need a layer above M6 or a
taller partition as well.

Not checked: the views against the top, and timing with the shorts mended.
The IR drop and power figures are of a layout with shorts, and the DRC and
LVS failures follow from the router's violations.
