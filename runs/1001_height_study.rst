1001 Partitions: the router's full means and the height study
=============================================================

Release 1.x lists the partitions' routing as a miss on track arithmetic
(design review row 20). This run asks two questions of the router itself.
Do the release 1.0 partitions route when the router is given every means it
has? If not, at what height do they route, with the width, the macro rows,
the channels and the flow unchanged?

Every point is the same flow with the same settings. ``HEIGHT_STEPS`` grows
the partitions and the die by whole 2.16 um steps (eight rows, 45 M4
tracks), all of it north of the macro rows, and the widths are still
derived from the requirements' outline. Each partition of each point ran in
a build folder of its own, from synthesis to detailed route, with the route
hook ``tools/route_full.tcl`` in place of the flow's six-round route::

    make -j 2 STUDY_THREADS=4 study-point-N      (N = 0, 3, 6, 12, 18)
    make study-figures-N

The commits were 0bc084d (hook) and cb9d541 to 8088bd4 (figures). Runs took
4 threads each, two to four side by side, on 2026-12-23 between 00:53 and
01:47 UTC.

The hook
--------

It gives the router all 64 rounds with off-track spreading, under a
wall-time limit of 5,400 s for the stage, then further calls from the wires
left, each with a seed of its own, while a call leaves fewer markers than the
one before. Then the router's marker-mending command runs, and a final count
is written as the stage's marker report. Two earlier passes were kept for
comparison. One had a single call with a 2,700 s limit, and there the router
rested on the taller bank group and asked for over 3,088 s. The other had a
single call with 5,400 s, and there the router stopped the +20% bank group at
411 markers with the advice that a further call may close the route. Both
ended no better than the pass below (+30% bank group 1,702 and 884 markers,
+20% collector 317 and 317).

At point 0 the floorplan, pin, grid, scan, placed and tree DEFs of both
partitions equal release 1.0's byte for byte (run 902). So part of the
study is the release 1.0 partitions routed from their tree databases.

Result
------

No point routes both partitions. The collector routes with no marker at
+30.8%. The bank group keeps 884 markers there, most of them on M5 along the
north edge of the bank row.

======= ===== ========== ========== ======== ============ ============ ============ ============
steps   +%    group (um) coll. (um) die (um) group util.  coll. util.  group marks  coll. marks
======= ===== ========== ========== ======== ============ ============ ============ ============
0       0     126.09     91.53      136.46   48.0%        52.0%        88,444       151,243
3       5.1   132.57     98.01      142.94   45.6%        48.5%        47,888       45,636
6       10.3  139.05     104.49     149.42   43.4%        45.4%        4,429        19,855
12      20.6  152.01     117.45     162.38   39.7%        40.3%        209          94
18      30.8  164.97     130.41     175.34   36.5%        36.2%        884          0
======= ===== ========== ========== ======== ============ ============ ============ ============

Utilization is the starting one, the synthesized area over the core, which
the floorplan check holds to 48% and 52% in release 1.x. It misses at every
taller point, as planned. The check's other targets pass at every point
(bank pins facing a channel, banks above the pass band, bank cover of the
height, facing pins in line, layers, chains).

Global route
~~~~~~~~~~~~

Usage is the router's demand over its resource, after its reserve of 0.25.
Overflow is summed by direction over the final congestion report, and
"short" is the count of gcell edges short of tracks.

===== ========== ===== ===== ===== ===== ===== ============ ============ ======
steps level      M2    M3    M4    M5    M6    overflow H   overflow V   short
===== ========== ===== ===== ===== ===== ===== ============ ============ ======
0     group      88.0  82.4  96.4  88.6  104.5 58,354       49,575       9,412
0     collector  111.3 84.1  112.2 88.2  126.0 158,127      28,918       19,872
3     group      84.9  80.1  93.2  85.7  98.6  40,453       48,696       8,633
3     collector  100.7 82.1  104.7 84.5  115.3 107,280      21,683       14,261
6     group      82.4  77.7  90.0  82.6  93.7  24,095       27,035       327
6     collector  94.3  82.1  98.8  85.2  107.4 68,565       23,391       2,102
12    group      70.9  65.0  79.8  70.7  85.5  12,677       11,073       50
12    collector  74.4  68.7  83.2  70.6  89.8  8,856        7,340        103
18    group      65.7  59.8  75.9  66.5  81.7  3,272        13,786       56
18    collector  63.9  62.2  75.4  64.5  82.0  5,298        5,467        29
===== ========== ===== ===== ===== ===== ===== ============ ============ ======

Demand across the cuts
~~~~~~~~~~~~~~~~~~~~~~

``scripts/cut_demand.py`` counts the global routes that cross a cut line on
each layer against the free tracks there (raw tracks less straps, macros and
blockages, without the router's reserve, so about 75% is what the router
will fill). The bank row is read across its 42 um band for the horizontal
layers and along it for the upright ones. The figures are the worst line,
with the mean in brackets.

===== ================ ================ ================ ================
steps bank row, H      bank row, V      north band, H    collector, H
      (M2, M4, M6)     (M3, M5)         (M2, M4, M6)     (M2, M4, M6)
===== ================ ================ ================ ================
0     79.4% (38.7%)    101.7% (91.8%)   101.4% (89.9%)   99.8% (87.2%)
3     63.8% (33.0%)    102.3% (92.4%)   89.5% (83.9%)    91.3% (79.6%)
6     58.9% (29.8%)    90.4% (81.4%)    86.7% (79.2%)    84.4% (74.3%)
12    62.7% (30.9%)    83.6% (72.0%)    85.4% (74.5%)    72.7% (62.9%)
18    57.1% (28.2%)    85.1% (75.1%)    73.9% (64.3%)    66.3% (56.6%)
===== ================ ================ ================ ================

The height adds horizontal tracks to the north band and the collector, and
their demand falls to about two thirds of the free tracks at +30%. It adds
no upright track across the bank row, whose M3 and M5 stay at 84 to 85% of
the raw tracks from +20% on. That is over what the router fills.

Detailed route
~~~~~~~~~~~~~~

Calls and rounds are those of the hook. "After mending" is the count that
the mending command returned. The final count is the stage's marker report,
by layer, vias included.

===== ========== ===== ====== ========== ======== ===================================================
steps level      calls rounds after      final    final by layer
                              mending
===== ========== ===== ====== ========== ======== ===================================================
0     group      12    26     101,316    88,444   M2 22,733, M3 10,002, M4 13,098, M5 24,279, M6 7,566
0     collector  2     6      193,073    151,243  M2 31,391, M3 11,982, M4 29,142, M5 26,453, M6 32,891
3     group      12    27     52,658     47,888   M2 10,658, M3 4,795, M4 5,104, M5 17,890, M6 2,792
3     collector  16    39     57,358     45,636   M2 6,862, M3 3,235, M4 6,248, M5 9,471, M6 13,228
6     group      2     37     4,544      4,429    M2 717, M3 453, M4 540, M5 1,937, M6 213
6     collector  8     14     20,766     19,855   M2 1,529, M3 1,302, M4 1,668, M5 7,355, M6 4,801
12    group      3     55     237        209      M2 55, M3 41, M4 41, M5 55, M6 9
12    collector  4     60     104        94       M2 1, M4 3, M5 12, M6 74
18    group      2     36     892        884      M2 95, M3 102, M4 90, M5 394, M6 70
18    collector  1     54     0          0        none
===== ========== ===== ====== ========== ======== ===================================================

The counts of every round by layer are in
``tools/excerpts/route_rounds_1001.txt``, and by type as well in
``build/study/hN/figures/LEVEL.rounds.csv``. At the
requirements' outline the router rests after its first passes, as in
release 1.0, and each further call with a new seed takes off a little (the
bank group from 108,547 to 88,444 in 12 calls). The mending command leaves
more markers than it was given on the crowded points. Where they lie:

- +30%, bank group: along the north edge of the bank row (y 74 to 78 um),
  over its eastern half. 45% of them are on M5, and the router's tightest
  global-route area is inside the bank row (162% at 47.9, 69.5 um). Of the
  global route's overflow, 81% is on M3 and M5.
- +20%, bank group: two clusters on the same edge, near x = 60 and x = 85
  um, and a few markers at the east end of the row.
- +20%, collector: M6 along two fragment SRAM columns near x = 70 and
  x = 93 um. The router named wires over fragment SRAM 6 as the cause.

Pictures, for each point N and partition, in ``runs/pictures/study/``:
``hN_LEVEL_routed.png`` (routed layout), ``hN_LEVEL_markers.png`` (marker
heat map) and ``hN_LEVEL_congestion.png`` (crowded gcells of the global
route, weighted by their shortfall; the router's report keeps 20,000 of
them, so the crowded points show a sample).

Cause
-----

The miss is not a horizontal shortage, as design review row 20 had it.
Height gives the horizontal layers room. At +20% the north band and the
collector are at 63 to 75% of their free tracks on average, and at +30%
the collector routes clean. What the height cannot give is upright tracks
across the bank row. About 2,270 nets cross its worst line on M3 and M5
(the crossing lines tapped on both sides, the 256 read-data nets and the
pass decode's outputs), against 2,669 raw tracks. M1 to M4 are blocked over
the banks, so they crowd onto M5 over the banks and M3 in the bank
channels. The markers that remain at +20% and +30% lie where those nets
enter the row from the north band. The taller bank group needs fewer nets
through its bank row, or more upright tracks there (a wider group or wider
bank channels), not fewer horizontal crossing bits. The requirements fix
the group's content, and the study holds its width. The collector, whose
SRAMs leave its upright layers free, routes with 30.8% more height.

Timing pays for the height too. At the slow corner the bank group's
unrepaired global-route setup goes from -229 ps at point 0 to -356 ps at
+20% and -849 ps at +30%, as the pins of the north band spread over a
taller edge and the crossbars' taps follow them.

The collector at +30.8%, through the whole flow
------------------------------------------------

``make smem-t-final-smem_collector`` built the collector at 18 steps in
``build/smem_t`` with the derivative's flow, from synthesis through the
route hook (one call, no marker again), the ECO stage's repair, the hold
stage, GDS and views. The sign-off command's slack and electrical checks
then ran on it (5 min 43 s)::

    signoff run signoff/smem_t_collector.toml --only slack,electrical -j 2

It routes, but it does not meet timing:

    fail output_setup/func/SS: -0.10121 ns (at least 0), u_store.store_beat[953]$_DFF_P_/QN to st_west[953]; 25 of 3139 endpoints miss
    fail setup/func/SS: -0.10071 ns (at least 0), ret_west[937] to u_fragment_buffer.g_sram[7].u_sram/u_ram/wdata_in[9]; 216 of 16918 endpoints miss
    fail hold/func/FF: -0.000589 ns (at least 0), st_data[916] to u_store.g_entry[0].data[916]$_DFF_P_/D; 3 of 16918 endpoints miss
    fail slew/func/SS: 116 pins over; worst u_fragment_write.offset4[2]$_DFF_P_/SI 0.4632 ns (at most 0.32)
    SIGNOFF FAIL smem_t_collector (not signed off): 0 passed; failed: slack, electrical

Release 1.0's collector, on its unfinished route, stands at -127.9 ps and
-75.3 ps at the outputs (run 802). The taller collector's store beat and
returns cross the same width, and its SRAM inputs are now fed over a
taller block. A height at which both partitions route would still need
the repair of these paths before it is confirmed.

What was not done
-----------------

- SMEM-T was not built or signed off, since no point routes both
  partitions. Its make targets (``make smem-t-signoff``) and configurations
  (made by ``scripts/smem_t_configs.py`` at 18 steps) ran for the collector
  alone (above). A trial of the top at +20.6% ran through floorplan, pins,
  grid and placement (die 613.9 x 162.4 um, 3.78 to 1), and with it the
  derivative's synthesis budget for the fill queue's clock-gate enables
  (``constraints/smem_t_top.synth.sdc``, against release 1.0's -30.8 ps
  path). No routed top has tested that budget, and the flat hold reading at
  ``scan_out[10]`` was not taken up.
- No point past +30.8% was tried, and none between the points above.
- The routes depend on wall time through the limit, so a rerun on a busier
  machine can end elsewhere. Point 0 gave the same 108,547 markers in the
  first call of both 5,400 s passes.
- The cut figures count a net once per layer at each cut line and
  include single-gcell guide boxes (about 7% of the mean demand).
