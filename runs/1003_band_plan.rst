1003 Band plan: the bank row's crossing, both partitions routed at +30.8%, and the study's stop
===============================================================================================

Run 1001 found no height up to +30.8% at which both partitions route: the
bank group kept 209 to 884 markers where about 2,270 nets cross its bank
row on M3 and M5. This run cuts what crosses the row, judges each measure at
global route, routes the points that the figures allow, and takes the
routed partitions through the full flow to the sign-off command's slack and
electrical checks.

Every point is the derivative's flow with ``BAND_PLAN = 1`` and
``HEIGHT_STEPS`` whole 2.16 um steps, release 1.1's RTL, the release's
widths, macros, channels, constraints and route hook. Each point and
partition had a build folder of its own::

    make band-global-LEVEL-N     (global route, build/band/hN/LEVEL)
    make band-route-LEVEL-N      (routed with the hook, point 0)
    make band-figures-N          (figures of both partitions)
    make smem-t-partitions       (N = 18, whole flow, build/smem_t)
    signoff run signoff/smem_t_LEVEL.toml --only slack,electrical -j 3

The flow is that of commits 6c3d9b0 (band plan), b94245c and f741be2
(closure), and 737b753 and 77cb16b (repair on the global routes), as each
figure says. Runs took 3 to 6 threads each, two to four side by side, on
2026-12-23 between 04:40 and 08:45 UTC; the machine's build folder was
emptied between 06:40 and 06:48, so the point 0 runs and the derivative's
builds below started again from an empty folder.

What must cross each cut
------------------------

``scripts/cut_count.tcl`` counts, on the scan stage of the +30.8% point
(the synthesized netlist with its pins and macros placed, before placement),
the nets whose terminals stand on both sides of each cut, with every cell on
the side of its cone (``flow/cones.tcl``, below) and the banks' data pins
facing north. The east-west cuts count the lines that join the two side
edges, and, in the bank group, the lines that reach the write crossbars of
banks in both halves of the row, counted where they split. The count was
written after the first trial, with the cone rules that the trial's regions
use.

Bank group (``build/band/count/smem_bank_group.txt``):

=========================================== ======= ===========================================
cut                                         nets    of them
=========================================== ======= ===========================================
bank row, north edge                        1,164   read data 256, write data 256, fill data
                                                    (slot fields 8 to 23) 256, other slot
                                                    fields 80, slot decode outputs (hits) 301,
                                                    the rest 15
bank row, upright through the row           652     fill data 256, slot fields 80, slot decode
                                                    outputs 301, the rest 15
bank row, south edge                        732     as through the row, and the banks' address
                                                    and enables 80
north band, east-west                       3,476   store beat 1,024 and return chain 1,056
                                                    (edge to edge), and 1,396 lines to the
                                                    write crossbars of both halves (the slot
                                                    words after the read-modify-write select
                                                    1,218, decode and merge registers 178)
pass band, east-west                        518     the pass feedthrough
=========================================== ======= ===========================================

The plan expected about 970 across the bank row's north edge (fill data
256, slot fields about 200, read and write data 512). The netlist has 1,164:
the hits of the slot decode (301) stand south with the row decode that also
uses them, and cross once each.

Collector (``build/band/count/smem_collector.txt``): 2,112 lines must cross
its middle (1,024 store beat registers that drive both side edges, and 1,088
meetings of a return bit from each side), and 3,328 nets run into or out of
the SRAM band (write data 1,024, write mask 1,024, read data 1,024,
addresses, enables and clocks 256).

The measures as built
---------------------

1. **Store and return pins above the macros.** ``band_pin_sites`` in
   ``flow/settings.tcl``. With ``BAND_PINS = release`` the 2,080 pins of an
   edge take as many free sites above the macros as the release's band has
   (2,738), at the release's fill of 76.0%; with ``above`` (the default
   after the trials) they spread over every free site above the macros
   (53.4% fill at +30.8%). None stands beside the banks or the fragment
   SRAMs; the floorplan check counts them (0 of 4,160 at every point).
2. **A side of the row for each cone.** ``flow/cones.tcl`` gives each
   register its side by name (the return, the merge data, banks, offsets,
   members, size and cycle north; the banks' row and pending registers
   south) and every other cell the side of the endpoints that it feeds. A
   cell that feeds both (495 of them) takes the side where fewer of its
   nets cross. During global placement each side is an inclusive region from
   the core's edge to the bank row's halo: 23,857 cells north, 2,758 south.
   The regions go before the repairs, whose buffers join none. The
   floorplan check holds the 1,973 named registers to their sides.
3. **Banks facing their logic.** Every bank is mirrored about its x axis as
   well (R180 and MX), so its read and write data face north and its address
   and enables south, at y 35.64 um. The flipped row's pin access was
   confirmed by the detailed routes below (no access fault). The floorplan
   check holds orientation and row.
4. **The collector's store beat and return meeting points.** With
   ``BAND_MEETING = 1`` each store beat register stands halfway across at its
   pins' height, and each return bit's meeting gate over the SRAM pins that
   it writes; with ``returns`` the meeting gates alone. Neither is used after
   the trials (below).

Global route trials
-------------------

The cut figures are ``scripts/cut_demand.py``'s: global routes across the
cut against free tracks (raw tracks less straps, macros and blockages,
without the router's reserve), read now in windows of 8.64 um of lines as
well as the worst line and the mean. The gate is each cut's worst window at
or under about 70%. "Short" is the router's count of gcell edges short of
tracks; the router gives that count for all layers together, not by layer,
so the table gives the overflow by layer in the figures' files
(``LEVEL.global.txt``) and the count here. Setup is the unrepaired slack at
the slow corner on the global routes. Run 1001's windows were read from its
committed guides with the same script.

Trials: **1001** the release floorplan (run 1001); **T1** measures 1 to 4 as
planned (pins at the release's fill); **T2** pins above the macros (all
free sites), measures 2 and 3, measure 4 off; **T3** the release's pin rule
with measures 2 and 3; **T4** T2 with measure 4; **T5** T2 with the return
meeting points alone; **F** the final configuration, T2 with the padding of
the bank group's AND-OR gates (below).

Bank group, worst window (mean):

===== ===== ============== ============== ============== ============== ================ ========
steps trial row upright    north band     pass band      row, H         overflow (short) setup ps
===== ===== ============== ============== ============== ============== ================ ========
6     1001  88.1 (81.4)    84.5 (79.2)    84.2 (73.6)    56.2 (29.8)    51,130 (327)     -273.1
6     T1    54.8 (40.0)    105.6 (94.7)   50.2 (36.2)    62.6 (30.2)    94,591 (2,742)   -257.6
6     F     54.1 (39.5)    103.4 (94.5)   47.7 (36.1)    58.7 (27.8)    90,593 (1,091)   -191.0
12    1001  80.5 (72.0)    82.6 (74.5)    69.4 (55.5)    57.4 (30.9)    23,750 (50)      -355.6
12    T1    52.8 (39.9)    88.9 (78.6)    51.9 (36.4)    64.6 (28.9)    31,030 (10)      -283.2
12    T2    49.5 (37.4)    90.9 (79.8)    49.3 (37.0)    58.2 (23.8)    32,551 (2)       -231.4
12    F     51.8 (40.4)    97.4 (82.1)    50.1 (35.9)    62.9 (28.3)    42,936 (77)      -241.6
15    F     48.2 (37.4)    90.4 (75.4)    50.2 (36.1)    58.9 (24.9)    23,575 (3)       -207.3
18    1001  83.1 (75.1)    72.5 (64.3)    70.9 (59.3)    52.6 (28.2)    17,058 (56)      -848.8
18    T2    46.9 (35.6)    76.1 (67.0)    47.8 (36.5)    50.8 (20.9)    7,819 (0)        -167.9
18    T3    62.7 (48.9)    77.3 (66.6)    50.3 (38.4)    67.2 (31.0)    12,432 (7)       -427.7
18    F     47.0 (36.3)    80.8 (70.6)    51.0 (36.2)    50.6 (22.3)    12,237 (9)       -209.9
===== ===== ============== ============== ============== ============== ================ ========

Collector, worst window (mean):

===== ===== ============== ============== ================ ========
steps trial collector      SRAM band      overflow (short) setup ps
===== ===== ============== ============== ================ ========
6     1001  81.6 (74.3)    70.8 (60.3)    91,956 (2,102)   -486.8
6     T1    104.4 (88.4)   86.4 (62.0)    240,539 (23,984) -191.1
6     F     80.0 (72.8)    66.0 (52.7)    80,507 (1,042)   -243.5
12    1001  69.6 (62.9)    60.2 (48.6)    16,196 (103)     -223.9
12    T1    96.6 (78.4)    81.6 (56.5)    140,416 (13,084) -235.5
12    T2    71.1 (63.4)    51.1 (40.2)    16,591 (0)       -143.3
12    F     70.3 (62.9)    51.7 (40.4)    13,475 (2)       -205.5
15    F     68.3 (59.9)    47.3 (36.6)    7,861 (0)        -156.0
18    1001  63.7 (56.6)    56.4 (44.6)    10,765 (29)      -335.6
18    T2    62.0 (55.8)    44.4 (34.3)    4,153 (0)        -167.0
18    T3    63.5 (56.5)    56.3 (44.5)    9,639 (20)       -220.3
18    T4    86.3 (65.8)    55.5 (37.8)    71,478 (4,732)   -212.9
18    T5    64.8 (57.5)    44.9 (34.6)    5,794 (0)        -152.6
18    F     62.0 (55.8)    44.4 (34.3)    4,153 (0)        -167.0
===== ===== ============== ============== ================ ========

The F rows at +10.3% to +25.7% come from the final flow in the band
folders; F at +30.8% is the derivative's own build (``build/smem_t``, first
build below), whose route stage wrote its guides. The padding costs the
bank group's north band 4.7 points of its worst window at +30.8% (80.8%
against T2's 76.1%) and buys the clean detailed route below.

Reading between the trials
~~~~~~~~~~~~~~~~~~~~~~~~~~

- **The bank row's upright cut is solved by measures 2 and 3.** Its worst
  window falls from 80 to 88% (run 1001) to 47 to 55% at every height, and
  the global setup from -356 and -849 ps to -231 and -168 ps at +20.6% and
  +30.8%, as the crossbars stand over their banks and the row decode under
  them.
- **The north band becomes the bank group's limit.** With every crossbar
  north, its east-west demand is the 3,476 lines counted above: 2,080 edge
  to edge and about 1,400 that feed crossbars in both halves. At +30.8% it
  has 5,045 free tracks, so its mean is 67% and its worst window, in the
  middle, 76.1%. The floor that no placement can beat is the count over the
  free tracks, 69% at +30.8% and 81% at +20.6%. No height up to +30.8%
  meets the gate there.
- **The compact band at the release's fill hurts.** At +20.6% it held the
  group's north band at 88.9% and the collector at 96.6%, against 90.9% and
  71.1% with the pins over every site above the macros: the band put 76% of
  its tracks under edge-to-edge lines. T2 and F use every site above the
  macros, which from +10.3% up is the same band plan with a lower fill.
- **The release's pin rule (T3)** put about 260 lines over the banks on M6,
  raised the row's upright cut to 62.7% where they meet the nets that enter
  the row, and cost 260 ps of global setup. Not used.
- **Measure 4 as planned (T4)** stacked 1,024 store beat registers in the
  collector's middle: its worst window rose to 86.3% there, with 4,732 short
  edges, and the worst paths moved to the fragment writes. The meeting
  points alone (T5) moved the worst setup by 14 ps and doubled the total
  negative slack. Not used; the collector's timing is read below.
- The congestion maps (``runs/pictures/band/``) show it: the bank group's
  crowded gcells lie in its north band, none in its bank row; T1's collector
  is crowded across its middle, F's collector hardly at all.

Detailed routes at +30.8%
-------------------------

Only the collector meets the gate, at +20.6% to +30.8%. The bank group's
north band stays over it at every height (76.1% at best), with its floor at
69% from the netlist alone. The detailed route of the +30.8% point was run
for both partitions all the same, as the last point of the study, because
the group's global route there has fewer overflow tracks (7,819) and short
edges (0) than run 1001's collector at +30.8% (10,765 and 29), which routed
clean. It is a route outside the gate, and is recorded as such.

- Collector, T2 (band folder, 6 threads): the hook's first call left no
  marker.
- Bank group, T2 (band folder, 6 threads): 172 markers after the first call,
  54, 50 and 50 after three more, 50 after mending. All 50 lay in one
  7 x 9 um clump at (38 to 44, 94 to 102) um, 18 um above the bank row: 281
  cells, 220 of them AO21, AO32, AO221 and AO332 gates of the write
  crossbars, at about two thirds of the area, with end-of-line, spacing and
  short markers on M2 to M5. Cause: pin density.
- Fix: under the band plan the bank group's AND-OR and OR-AND gates (216
  masters) keep one free site on either side in placement.
- Bank group, F (``build/smem_t``, 6 threads): 145 markers after the first
  call, then 44, 13, 2 and **0**; the mending left 0. The first build of
  the full flow below, from a new build folder at the same thread count,
  gave the same counts call by call (``tools/excerpts/route_rounds_1003.txt``
  has its rounds by layer).
- Collector, F (``build/smem_t``): 0 after the first call.

So at +30.8%, under the band plan, **both partitions route with no marker**.
This is the first height on record at which they do.

Point 0: the requirements' outline with the same measures
----------------------------------------------------------

``make band-route-LEVEL-0`` (3 threads each, flow of commit f741be2, before
the repair on the global routes below) and ``make band-figures-0``. The
floorplan check passes every target at point 0 (0 of 1,973 cone registers
off, 0 of 4,160 pins beside the macros). The 2,080 store and return pins of
an edge then take 2,137 sites above the macros, 97.3% of them.

================ ============== ============== ================ ======== ==========================
partition        worst cut      second cut     overflow (short) setup ps markers (run 1001)
================ ============== ============== ================ ======== ==========================
bank group       north band     row upright    167,610 (20,210) -169.7   224,697 (88,444)
                 127.0 (113.8)  66.4 (48.0)
collector        collector      SRAM band      215,590 (19,227) -191.0   250,296 (151,243)
                 97.5 (85.9)    74.4 (59.1)
================ ============== ============== ================ ======== ==========================

Cuts are worst window (mean) in % of free tracks; setup is at the slow
corner on the global routes; markers are those left after the hook's calls
and its mending (the hook stopped after three calls for the bank group and
two for the collector, as a call gained nothing). At the outline the band
plan leaves more markers than the release floorplan: it moves every
crossbar into the bank group's north band, whose 48 um carry the 3,476
east-west lines counted above against 2,797 free tracks, and it puts all
2,080 pins of a collector edge above its SRAM band, where 4,111 lines of
demand meet 4,006 tracks. The outline's own cause, capacity short of the
east-west lines, is unchanged; the plan only moves it from the bank row to
the band above it. Pictures: ``runs/pictures/band/h0_*``. This is the
derivative's point 0, not a release 1.x figure.

The full flow and the sign-off command's slack and electrical checks
------------------------------------------------------------------------

Under the band plan the partitions take the ECO stage (timing repair on the
routed database) and the hold stage on the sign-off command's fast
parasitics, as the top does. Three faults of that flow were found and fixed
on the way (commits b94245c and f741be2):

- The ECO's repair timed the partitions on wires estimated from the
  placement, because the extraction reaches the timer only when asked: it
  read 2,790 failing ends in the bank group, resized 9,052 cells, and the
  new routes left 28 shorts, which stopped the stage. The partitions' ECO
  now hands the extraction to the timer.
- With both corners loaded the ECO's repair padded hold at the fast corner,
  whose port budgets that session misreads. It now loads the slow corner
  alone; the hold stage times the fast one.
- The tree stage's hold cells on the scan inputs (two or three before each
  chain's head) took the collector's heads 64 to 86 ps past setup. The ECO
  takes them out, and the hold stage puts back what the fast corner needs.
  A trial that chose heads on the ungated clock did not help (their clock
  also came 39 ps before the mean) and was taken back.

First build
~~~~~~~~~~~

``make smem-t-partitions THREADS=6`` (both partitions side by side, -j 2)
from an empty build folder on commit f741be2; the bank group's hold stage
already held the drivers of output pins (below). Then ``signoff run
signoff/smem_t_LEVEL.toml --only slack,electrical -j 3`` on each final
layout (``runs/signoff_smem_t_1003_first.txt``).

============ ========== ========== ========== ================ ============ ==========
partition    tree (ps)  global     routed     after ECO        sign-off     sign-off
                        route      (router)   (router)         setup SS     hold FF
============ ========== ========== ========== ================ ============ ==========
bank group   -53.9      -209.9     -168.7     -153.8           -133.8       +8.6
collector    -79.1      -167.0     -92.2      -40.9            -84.2        +7.7
============ ========== ========== ========== ================ ============ ==========

- Bank group: 301 of 4,272 ends miss setup at SS, the worst from
  ``st_in[859]`` into bank 5's write data (-133.8 ps), and 547 outputs,
  the worst the store feedthrough ``st_in[859]`` to ``st_out[859]``
  (-108.2 ps; -77.1 at TT, -57.6 at FF). Two pins exceed the slew limit at
  SS (0.328 ns against 0.32), both on that line. The line runs from the
  input's port buffer through one BUFx6f over the 97 um of the north band
  to the output's port buffer, on a net that also feeds the write crossbars
  of both halves (176 ps for the one stage in the ECO's reading). The
  repair after the tree saw it on wires estimated from the placement
  (-53.9 ps); on the global routes it read -209.9 ps, and the flow had no
  repair there; the routed ECO's repair sized 316 cells and inserted no
  buffer.
- Collector: 79 ends miss setup at SS, the worst the scan heads
  (``scan_in[10]`` into ``u_fragment_write.offset4[6]``, -84.2 ps, with a
  104 ps hold cell on the way) and 19 outputs from the store beat to
  ``st_west`` (-22.6 ps). Three scan outputs exceed the slew limit (0.099 ns
  against 0.05): the hold stage had swapped the synthesized BUFx2 before
  them for HB1xp67.

Second build: repair on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changes, each from a cause above (commits 737b753 and 77cb16b; in
this build the hook still applied to both partitions, see below):

- Under the band plan the route stage repairs setup on the global routes
  (``repair_design``, ``repair_timing -setup``, incremental global route),
  with the AND-OR gates' padding kept. Judged first at global route on the
  first build's tree databases: the bank group from -209.9 to -105.5 ps,
  the collector from -167.0 to -70.8 ps.
- The router's repair stopped there by its own price of area with a fifth
  of the core free. A repair hook (``tools/repair_band.tcl``, through
  ``REPAIR_HOOK``) lowers that price and lets the repair go on to the ends
  within reach, on the global routes and in the ECO: at global route the
  bank group read -103.1 ps (total -48.9 ns against -78.8), the collector
  -56.6 ps (total -0.68 ns against -2.23).
- The hold stage holds the cells that drive output pins at their size, so
  that it puts buffers in before them instead.

``make smem-t-partitions THREADS=6`` again in the same build folder, from
the tree databases of the first build; then the sign-off command's slack
and electrical checks as before (``runs/signoff_smem_t_1003_second.txt``).

- Collector: the hook's first call left no marker. The router read -71.4 ps
  on the routed database and -28.8 ps after the ECO, on the reset's
  combinational path from ``core_rst_n`` on the south edge to ``st_ready``
  on the north, 127 um apart. The sign-off command passes **electrical**
  (13 of 13) and every timing path but the twelve scan chain heads:
  **setup -66.0 ps at SS** (``scan_in[9]`` into
  ``u_fragment_write.offset4[57]``, 12 ends, -0.73 ns in all) and -4.4 ps at
  TT (10 ends); hold +7.3 ps at FF. The store beat to ``st_west`` and the
  west returns into the fragment SRAMs, which the first build and run 1001
  missed, now meet.
- Bank group, with the hook: the repair added 6.7% of area (2,156 buffers
  and 21,467 cells resized) into the north band, and the detailed route
  left 2,818 markers after the first call and 2,563 after the second,
  against 145 and 44 in the first build. The run was stopped there. The
  hook now applies to the collector alone.
- Bank group, third build, repair on the global routes at the router's
  default price (``make smem-t-final-smem_bank_group THREADS=6``): -105.5 ps
  at global route; the hook's calls left 84, 2 and **0** markers. The
  router read -88.2 ps routed and -73.6 ps after the ECO, on the store
  feedthrough (``st_in[968]`` to ``st_out[968]``: the input's port buffer
  now drives the 97 um line to the output's port buffer alone, 124 ps for
  that stage) and the return outputs (``u_return.return_data[584]`` to
  ``ret_out[584]``, -69.9 ps). The sign-off command passes **electrical**
  (13 of 13); **setup misses at SS by 71.5 ps**, worst on three scan chain
  heads (``scan_in[2]`` into ``g_bank[0].u_slice.merge_row[2]``, with two
  hold cells of 108 ps at SS on the way), then ``pass_in[2]`` into bank 0's
  write data (-63.9 ps), 235 ends in all (-4.01 ns), and 978 outputs, the
  worst from the return registers to ``ret_out`` (-50.6 ps; -12.8 ns in
  all); at TT one feedthrough misses by 10.2 ps; hold +9.8 ps at FF.

=================== ======= ====== ============ ============ ============ ====== ====================================
build, partition    markers global routed,      after ECO    sign-off     hold   worst cause at sign-off
                            route  router       (router)     setup SS     FF
=================== ======= ====== ============ ============ ============ ====== ====================================
first, bank group   0       -209.9 -168.7       -153.8       -133.8       +8.6   store input into bank 5's write data
                                                                                 (slew over at 2 pins)
first, collector    0       -167.0 -92.2        -40.9        -84.2        +7.7   scan chain heads (slew over at 3
                                                                                 scan outputs)
second, bank group  2,563   -103.1 (stopped)    n/r          n/r          n/r    north band crowded by the repair
second, collector   0       -56.6  -71.4        -28.8        **-66.0**    +7.3   scan chain heads alone
third, bank group   0       -105.5 -88.2        -73.6        **-71.5**    +9.8   scan chain heads, pass into the
                                                                                 banks (-63.9), returns (-50.6)
=================== ======= ====== ============ ============ ============ ====== ====================================

Sign-off figures are ps at the slow corner in the functional mode, hold at
the fast corner; slew and load pass in the final builds (electrical 13 of
13 at both partitions). Excerpts: ``runs/signoff_smem_t_1003_first.txt``
and ``runs/signoff_smem_t_1003_final.txt``.

The scan chain heads
~~~~~~~~~~~~~~~~~~~~

Both partitions' worst ends are their scan chain heads, whose only input is
``scan_in`` through its port buffer. In the functional mode the release's
budget gives ``scan_in`` an input delay of 850 ps with a minimum of 0,
counted from the mean clock arrival at the registers, as the sign-off
command times every port. In the collector's final build, without a hold
cell a head has 39.6 ps of setup room at SS; at FF the same heads need 24
to 33 ps more delay for hold (the hold stage's reading on the command's
parasitics before its repair). The heads are clocked 41 ps before the mean
in the slow check (late derate on the reference, early on the head) and
after it in the fast one, and a delay cell that gives 33 ps at FF gives
about two and a half times that at SS (HB4xp67: 105 ps). With delay cells
no padding meets both ends of that window. Moving the head's clock does
not either: the tree's delay at SS is about 1.8 times that at FF, so a
head clocked 33 ps (FF) earlier needs no hold cell and then misses setup
by about 20 ps, and a later one needs more padding than it gains. Only a
delay whose SS to FF ratio is near 1.2 or less, such as wire, would close
the window, by a few ps; none was tried. The cause lies in the budget of a port that only scan uses, which the
derivative keeps as release 1.x: ``scan_en`` is held at 0 in the
functional mode, so these paths carry no functional data, and the shift
mode times them with 2,500 ps. Changing that budget, or the chains' heads
(a lockup stage at each scan input), changes release 1.x's constraints or
partition content and was not done.

The bank group's other misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The pass into the banks: ``pass_in`` arrives 300 ps after the mean and
  runs through the pass decode and the crossbar's AND-OR and OR tree, ten
  levels over the north band, and a hold cell that the SRAM's own hold
  need puts before its write data (-63.9 ps).
- The returns: each return register drives ``ret_out`` through the chain's
  OR on the far edge, due 180 ps after the mean; 978 of 1,056 miss, by up
  to 50.6 ps, as the registers stand in the north band between the two
  edges. In release 1.x's runs the same outputs missed by up to 130 ps on
  unfinished routes (run 802).
- The store feedthrough meets at SS but for the bound it leaves: 130 ps from
  ``st_in`` to ``st_out`` less the derates' 39 ps gives 91 ps for two port
  buffers and 97 um of line (TT misses by 10.2 ps on one bit).

Outcome
-------

Each height of the band plan, with the figures that decided it:

====== ========================= ============================= ========================================
height bank group                collector                     decision
====== ========================= ============================= ========================================
0      224,697 markers after the 250,296 markers; collector    routed once as the derivative's point 0
       hook; north band 127.0%   cut 97.5%
+10.3% north band 103.4% (F)     collector cut 80.0% (F)       not routed: both over the gate
+20.6% north band 97.4% (F)      collector cut 70.3% (F)       not routed: bank group over the gate
+25.7% north band 90.4% (F)      collector cut 68.3% (F)       not routed: bank group over the gate
+30.8% 0 markers; setup -71.5,   0 markers; setup -66.0, hold  routed outside the gate (north band
       hold +9.8, slew 0         +7.3, slew 0                  80.8%); both miss slack; the study stops
====== ========================= ============================= ========================================

Both partitions route with no marker at +30.8% under the band plan, the
only height of the study at which they do, and both pass the sign-off
command's electrical check there. Neither passes its slack check. The
named causes:

- Both partitions: the scan chain heads, whose functional-mode window
  under the release's ``scan_in`` budget (850 ps, minimum 0) is narrower
  than the derates' spread and the hold padding that the fast corner needs
  (collector -66.0 ps, its only miss; bank group -71.5 ps).
- The bank group: besides the heads, the pass into the banks' write data
  (-63.9 ps) and the return outputs (-50.6 ps), over the north band, whose
  east-west demand also bounds what the repair on the global routes may
  add: with the lower price of area it left 2,563 markers.

No height above +30.8% belongs to the study, so it stops here, and SMEM-T
is neither built to GDS at the top nor signed off: its whole-block build,
sign-off, release run and tag were not made. The release's routing rows
on the pending list keep their meaning and gain this run's cause, and the
derivative's two slack misses stand there as ``smem_t_bank_group:slack``
and ``smem_t_collector:slack``.
Pictures (``runs/pictures/band/``, drawn by ``make band-figures-N`` or by
the same scripts on the derivative's build): ``hN_LEVEL_congestion.png``
and ``hN_LEVEL_layout.png`` at 6, 12 and 15 steps are trial F in the band
folders, at 18 steps the first build (F, its global-route congestion and
its routed layout), and at 0 steps point 0 with its markers
(``h0_LEVEL_markers.png``); ``h18_LEVEL_routed.png`` are the final builds
(bank group third, collector second).

Checks of the new scripts on bad inputs
---------------------------------------

- ``scripts/check_floorplan.tcl`` with ``BAND_PLAN = 1`` on run 1001's
  +30.8% bank group (release floorplan): five misses, among them macro
  orientation 0 of 8, bank row 8 off, cone registers on their side 320 of
  1,973 off and store and return pins beside macros 556 of 4,160.
- ``scripts/cut_count.tcl`` on a database without pins: exit 1, "port
  pass_out[0] has no pin".
- ``scripts/cut_demand.py`` with a guide file cut short and a line of junk:
  exit 1, "unparsed guide line".

Release 1.x unchanged
---------------------

With ``BAND_PLAN`` unset, both partitions were built from new folders at 2
threads through every stage (floorplan, pins, grid, scan, placement, tree,
route, ECO and hold stages: ``make route-smem_bank_group
route-smem_collector``) twice, on commit e5dbe0b (the last flow before the
band plan) and on commit 77cb16b.
All sixteen DEFs are equal byte for byte. The top was not rebuilt: every
line that the band plan adds to the route, ECO and hold stages is under
``BAND_PLAN = 1`` or names the partitions alone, by reading.
