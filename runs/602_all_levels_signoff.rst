602 Every level routed and through the sign-off command; flat timing
====================================================================

This is the first pass of the whole block through every step: each level
was built from a clean build folder with ``make`` (synthesis, floorplan,
pins, grid, scan, placement, clock tree, routing, GDS, abstracts and the
three timing views, one corner a session), the top was assembled from the
partitions' final abstracts and views, and the sign-off command ran whole on
each partition with ``--record`` and on the top in parts (see below). The flat timing script then timed the three
final netlists together with the sign-off runs' extracted parasitics. The
RTL is that of commit 1ab6a34 throughout, and it is the RTL at freeze.

=================== ========= ==================================================
level               commit    what changed in the flow before the run
=================== ========= ==================================================
bank group          2b07913   port buffers held through hold repair
collector           a38a6f5   the same, and the SRAM rows apart in x (run 503)
top                 76ad491   clock trunk (run 601), partitions 8.64 um above
                              the south edge, scan port nets kept, GDS merge
                              with absolute LEF paths
=================== ========= ==================================================

Partitions
----------

Both partitions route as badly as in runs 401 and 402, for the reason
measured in run 502: the horizontal layers cannot carry the crossings and
the read crossbar. The router stops after its first pass, and every check
that looks at wires fails. Everything else passes: bench, gate-level
simulation, coverage (100% of lines and branches), mutants, equivalence,
rtl, crossings, clocks, sdc, constrained, exceptions, power, IR drop,
placement, grid and macros. Excerpts are in ``signoff_smem_bank_group.txt``
and ``signoff_smem_collector.txt`` beside this page.

=========================== ============ ============ ============
figure                      bank group   collector    collector,
                            (401)                     (402)
=========================== ============ ============ ============
setup SS (ps)               -132.4       -197.3       -451.3
setup TT (ps)               -27.8        -19.2        -79.9
hold FF (ps)                -4.8         -19.5        -7.0
router markers              83,574       86,170       86,076
traced shorts               184,656      229,801      262,540
DRC markers (judged)        8,673        9,071        8,908
LVS shorts                  45           175          91
slew violations at SS       198          128          617
capacitance violations      0            0            13 to 14
power at TT (mW)            41.6         117.1        --
static IR drop              0.28%        0.75%        0.69%
cell area (um2)             3,850        5,534        --
utilization with macros     57.3%        65.3%        --
=========================== ============ ============ ============

The bank group's figures are those of run 401 except for the hold repair,
which now keeps the port buffers: setup at SS went from -175.1 to -132.4 ps,
as no port buffer is a delay cell any more. At the collector the same change
took the slew misses at SS from 617 to 128 and the load misses from 14 to
none, and setup at SS from -451 to -197 ps with the SRAM rows apart.
Hold at FF got worse there (-19.5 ps on 446 scan paths), on the detoured
wires of the unfinished route. The bank group's record check failed only
because the pending list still held its record row, which is now removed.

The bank group's run passed the mutant check with four survivors and the
collector's with one (listed in the README).

Top
---

The top was placed on the partitions' final abstracts with their views,
given its trunk (run 601), and routed on M2 to M7. With the partitions
8.64 um above the south edge every side pin was reached; at 5.184 um the
router had found no access to 3,686 of them. Global routing left 69 gcell
edges short, and the detailed route went from 59,726 violations after its
first round to 5,656 after the flow's cap of six, still falling. The
merged GDS holds the five partitions in place. Hold repair took 3,566
buffers, most of them on scan paths between gated branches and on inputs.

The whole sign-off run of the top was killed twice by the machine's memory
limit (47 GB) at about 1,300 s, the second time with a process at 46 GB, so
the checks it had not reached were run in parts with ``--only``, each with
an output folder of its own. What the runs found:

=================== ======= ======================================================
check               verdict figure
=================== ======= ======================================================
lock, rebuilt       pass    the pin order equals the committed one
structure           pass    with the unused AHB-Lite bits listed
equiv, rtl          pass    the partitions' scan inputs held, as no output reads
                            them with scan_en at 0
crossings, design   pass
grid, macros        pass
placement           fail    85 region members (see below)
electrical          fail    2,186 ports without a buffer, 40 slew misses at SS
slack               fail    setup -213.6 ps at SS, hold -27.5 ps at FF
routing             fail    35 of 39 items, the route capped at six rounds
bench, power        pass    the partitions count with their own runs' power
=================== ======= ======================================================

In a second part, the top passed gate-level simulation (24 of 24 items)
and coverage, and failed the IR check::

    fail drop/VDD: 19.882 % (at most 2), 139 mV at u_collector (317.151, 88.686)
    fail drop/VSS: 7.0054 % (at most 2), 49 mV at u_collector (317.151, 88.302)
    note: static, with ideal supplies: VDD at the 42 points of power.sources

The drop peaks over the collector, whose 117 mW reaches the top's grid
only through the M6 to M7 vias on its supply pins, and VDD drops almost
three times as much as VSS there, so the joint between the collector's VDD
pins and the M7 straps is the first thing to look at. The remaining checks
of the top (DRC of the merged layout, LVS, clocks, sdc, constrained,
exceptions and levels) were still running or not started when this
record was written, while mutants passed; LVS was taken out of the second part after
its process grew past 20 GB, and DRC runs alone in a part of its own.

The port-buffer rule wants a buffer between every port and what it meets.
1,587 of the top's ports go straight to partition pins, which the
partitions buffer at their own edge, and the rows that would hold a top
buffer for the north ports are 90 um away, under the collector. The same
lack of rows sends the hold buffers of ``st_data`` to the south margin,
127 um from their pins, which gives the worst setup path and the slew
misses. The region check fails for 85 members of the top core's region,
57 of them in its top row under the collector's south pins, while the
flow's own ``check_placement`` passes on the same DEF; the cause is not
found.

Flat timing
-----------

``make flat-timing`` read the three final netlists, linked the top, read
each partition's SPEF under every instance of it and the top's own, and
timed both modes at the slow and fast corners with propagated clocks
(``build/flat/REPORT.txt``). Worst slack by path group, func mode:

======================== ========= ========= ========= =========
group                    setup SS  hold SS   setup FF  hold FF
======================== ========= ========= ========= =========
core_clk (top's own)     -391.1    -28.2     +9.8      -21.4
pass feedthrough         -335.2    +145.2    +252.0    +52.2
return chain             -172.7    +325.5    +342.8    +172.9
store feedthrough        -98.2     +196.3    +358.1    +96.5
into u_bank_group_0      -335.2    +151.4    +265.0    +52.2
into u_bank_group_1      -335.2    +54.2     +265.0    -9.6
into u_bank_group_2      -284.7    +42.0     +252.0    +1.4
into u_bank_group_3      -284.7    +145.2    +252.0    +66.2
into u_collector         -391.1    -28.2     +9.8      -21.4
hclk                     +445.5    +47.2     +716.2    +16.7
======================== ========= ========= ========= =========

In shift mode every setup slack is over 5 ns, and hold is the same as in
func mode. The worst path is a store data input into the collector's store
queue. Its hold buffer was placed in the south margin, 127 um from the
collector's north pin, because the top has no rows near its north edge, and
the port then drives 50 fF at 409 ps of slew::

    500.00  970.97 ^ input external delay
    120.78 1091.75 ^ st_data[867] (in)
    318.15 1409.91 ^ hold11862/Y (BUFx2_ASAP7_75t_R)
    212.56 1622.46 ^ u_collector/hold13131/Y (HB1xp67_ASAP7_75t_R)
                   -390.93   slack (VIOLATED)

(the lines are from the first top build of this run; the final one reads
-391.1 ps on the same path).

The pass from the top's pass register through bank group 1 into the banks
of group 0 misses by 335 ps: it crosses two partitions and the channel
between them within the cycle, as the plan has it, on wires that detour
round the congestion. Hold is missed on store data into the collector's
store queue, because in the flat netlist the port budgets count from a
register in the collector, whose gated tree comes 130 ps later than the
top's own registers.

Own checks on the routed layouts
--------------------------------

The scan shift simulation ran through every chain on the routed netlists
(``make scan-sim``): ``SCAN PASS: 4 chains, 619 shifts`` for the bank group,
``12 chains, 738 shifts`` for the collector and ``37 chains, 740 shifts``
for the top, whose chains 9 to 36 run through the partitions' own netlists.
The floorplan and scan targets hold on the routed layouts of all three
levels (``make check-routed``), with filler and decap cells counted as free
room: placed utilization 57.3% in the bank group and 65.3% in the
collector, 62.3% in the top core and 12.2% in the west end.

Not checked here: hold and setup inside the partitions' SRAM paths beyond
their typical-only views, and any figure on a clean route, which no level
has yet.
