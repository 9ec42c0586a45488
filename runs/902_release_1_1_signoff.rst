902 Release 1.1: make signoff with the configuration-after-reset ECO
=====================================================================

The release run of 1.1. A clean clone of commit dd1ef83, with ``build/`` a
new, empty folder, ran once with nothing else on the machine::

    make -j 2 THREADS=6 RECORD=--record signoff

It started at 17:36:11 and ended at 19:12:40 (UTC, 2026-12-22): 1 h 36 min
29 s of wall time. It built every level of release 1.0 again from the RTL,
signed them off as run 802 did, then built the change into the released
routed top and signed the changed top off in four parts. It exited with
status 2, ``MAKE SIGNOFF FAIL``, for one reason only: the change's checks
part met every goal, so nothing failed under the pending row
``smem_top_eco:goals``, and the command failed that row as stale. Commit
389ff8c took the row out, kept only the setup path in the ECO's slack row
and wrote this run's figures into the other rows. The same clone, moved to
389ff8c, then ran the change's sign-off again on the same build folder::

    make ABSTRACT_SOURCE=final THREADS=6 RECORD=--record eco-signoff

which rebuilt nothing, since no layout input differs, and ran the four
parts again. It started at 19:16:25 and ended at 19:53:18 (36 min 53 s),
exit status 0, last line ``MAKE SIGNOFF OPEN: no failure outside the
pending list``.

Memory, sampled every 10 s over the whole machine during the first pass:
44.2 GB in use at most, at the released top's LVS (18:34:53), and 43.4 GB
at the changed top's LVS (19:12:36); both ran alone under the 43.2 GB cap.

The command was at version 1.6d. Both ``tool:`` rows were tried again
with it, and both fail as before (below).

Released levels
---------------

The three final DEFs are byte for byte those of run 802 (SHA-256
5cbf8b0f8958... for the bank group, e64f38959580... for the collector,
492d2aa82777... for the top), and the rows that this run wrote into
``signoff.csv`` for the three levels equal run 802's. The partitions were
routed by 17:40:48 and the top's GDS written at 17:50:25.

======================== ====== ========= ======= ========================================================
part                     exit   wall      peak    verdict
======================== ====== ========= ======= ========================================================
bank group, whole run    0      28:43     4.5 GB  SIGNOFF OPEN: 22 passed; open: routing, drc, lvs, slack,
                                                  electrical
collector, whole run     0      37:09     5.7 GB  SIGNOFF OPEN: 21 passed; open: routing, drc, lvs,
                                                  parasitics, slack, electrical
top, checks              0      27:25     7.4 GB  SIGNOFF PARTIAL: 25 passed; open: slack, electrical;
                                                  not run: drc, lvs, levels
top, DRC                 0      25:22     2.9 GB  SIGNOFF PARTIAL: open: drc (10,069 markers, as run 802)
top, levels              0      0:08      0.3 GB  SIGNOFF PARTIAL: open: levels
top, LVS                 0      6:36      42.5 GB SIGNOFF PARTIAL: open: lvs (MemoryError at the cap)
======================== ====== ========= ======= ========================================================

The own checks passed but flat timing, which is listed (22 misses, as in
run 802).

The summary ended ``MAKE SIGNOFF OPEN: no failure outside the pending
list`` for the released levels, as in run 802. The specification's
locked limits stood beside the clone, so the lock check ran and passed at
every level.

The change
----------

The patch changes the next-state logic of four registers of the top
(``u_config_core.busy`` and ``waiting``, ``u_admission.fill_open`` and
``request_open``) and adds one, ``u_config_core.stale_copy``. No other
register, no partition and no port changes. The ECO stage:

- synthesizes the patched RTL (19,515 cells against release 1.0's
  19,576) and compares every register of the top with the released
  netlist; only the five above differ;
- builds the new next-state logic from 18 gates and the new register,
  cut at 28 nets of the released layout whose function equals a signal of
  the new cones; each released net that a new gate reads is tapped by one
  buffer at its driver, so the released net takes one pin and a short stub;
  nets of the released top's slowest reported paths are never cut points:
  47 cells;
- sweeps the released cells that now drive nothing: 26, the fanout-free
  cone of the four changed registers' D pins but one cell that a cut reuses;
- places each new gate beside the changed register that it feeds and
  each tap beside its driver, with every released cell locked, and
  repairs slew and setup on the change's own nets with every released
  cell and net held (29 buffers inserted, 25 of them taken out again and
  2 more inserted; only new cells resized): 53 cells added;
- routes only the nets that the change touches (95, and 113 with the
  repair's), with 101 obstructions
  on the free M4 and M5 tracks beside the clock trunk's nine nets (136.6 um
  in all), taken out after routing; the incremental global route of the
  113 nets left an overflow of 34, the detailed router's first pass 536
  violations, and its last none;
- extracts with the command's parasitics and repairs hold at the fast
  corner alone, as the released flow does: the session read +0.2 ps before
  and after, and inserted 5 hold buffers.

The change's layout took 2 min 48 s, from synthesis at 18:34:56 to its GDS
at 18:37:44. Its picture is ``pictures/smem_top_eco_change.png``: the
whole die, the partitions in blue, the released cells of the top in grey
and the 53 cells of the change stage in red, each drawn as a square of at
least 2 um. They lie along the rows under the four bank groups, where the
taps stand at the drivers of the released nets, and in the top core under
the collector, where the configuration registers are.

Bounds and how they follow from the patch
-----------------------------------------

The targets in the configuration (Release 1.1 sign-off, its bounds part)
and the figures of the frozen check:

=================== ============ ====================== =====================================================
figure              run 902      bound                  derivation
=================== ============ ====================== =====================================================
setup, worst        -29.838 ps   at least -30.772 ps    no worse than release 1.0 (run 802)
hold, worst         +0.112 ps    at least 0             release 1.0 meets hold
cells added         58           at most 100            the change's structure is 47 cells (18 gates, one
                                                        register, 28 taps); the rest is for its repair and
                                                        hold buffers, as many again; this run used 11
cells removed       26           at most 40             at most the fanout-free cone of the four changed
                                                        D pins in the released netlist: 27 cells, counted
                                                        on this run's netlist
cells moved         0            0                      a released cell stays where it is
cells resized       0            0                      a released cell keeps its size
nets rerouted       463          at most 500            the change's own nets, about a hundred, and the
                                                        released neighbours that the router moves (95 and
                                                        368 here)
=================== ============ ====================== =====================================================

The bounds on cells added and nets rerouted were written before the
change was first laid out. The bound on cells removed was first written
as 5, for a first build that copied the changed registers' whole cones
(241 cells) and took out one gate; that build rerouted 1,092 nets and
overflowed the top core, so it was dropped. When the change was rebuilt
from the released layout's own nets (commit 7c603b4), the old next-state
logic was swept as well, and the bound was set again from the released
netlist's fanout-free cone of the four changed registers, 27 cells, to
40. No bound changed after the first layout that met the others.

Sign-off of the change
----------------------

First pass, in run 902:

======================== ====== ========= ======= ========================================================
part                     exit   wall      peak    verdict
======================== ====== ========= ======= ========================================================
checks                   1      27:30     7.4 GB  SIGNOFF FAIL: 25 passed; failed: goals (the stale
                                                  pending row); open: slack, electrical
DRC                      0      24:33     3.0 GB  SIGNOFF PARTIAL: open: drc
levels                   0      0:06      0.3 GB  SIGNOFF PARTIAL: open: levels
LVS                      0      7:19      42.5 GB SIGNOFF PARTIAL: open: lvs (MemoryError at the cap)
======================== ====== ========= ======= ========================================================

Second pass, on commit 389ff8c:

======================== ====== ========= ======= ========================================================
part                     exit   wall      peak    verdict
======================== ====== ========= ======= ========================================================
checks                   0      29:57     7.5 GB  SIGNOFF PARTIAL: 26 passed; open: slack, electrical;
                                                  not run: drc, lvs, levels
DRC                      0      25:34     3.1 GB  SIGNOFF PARTIAL: open: drc
levels                   0      0:06      0.3 GB  SIGNOFF PARTIAL: open: levels
LVS                      0      6:48      42.5 GB SIGNOFF PARTIAL: open: lvs (MemoryError at the cap)
======================== ====== ========= ======= ========================================================

Every figure of the second pass equals the first's; the checks part ran
with ``--record`` and wrote the changed top's 15 figures into
``signoff.csv``, committed as it wrote them.

Excerpts (``signoff_smem_top_eco.txt`` holds every check's verdict line,
written by ``scripts/signoff_excerpt.py`` from the second pass's logs)::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 26 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed (the changed top's netlist against its synthesis)
    PASS  rtl          6 of 6 items passed (the patched RTL against the changed top's netlist)
    PASS  bench        16 of 16 items passed (the twelve sign-off runs, reset_config and
                       the five runs of the review's cases)
    PASS  gatesim      24 of 24 items passed
    fail setup/func/SS: -0.029838 ns (at least 0), fill_valid to
      u_fill_queue.u_spare_gate/u_icg/ENA; 2 of 17061 endpoints miss, by 0.04063 ns in all
    pass hold at every corner in both modes: worst 0.000112 ns at FF
    fail port_buffers: 2101 ports meet logic with no buffer or pad between
    figures: cells_added=58 cells_removed=26 cells_moved=0 cells_resized=0
      nets_rerouted=463 setup_slack_ns=-0.029838 hold_slack_ns=0.000112
      power_mw=290.36 synth_cells=19515 wire_length_um=5.3927e+05

Before and after, from run 802 (release 1.0) and run 902 (release 1.1):

============================= ================= =================
figure                        release 1.0       release 1.1
============================= ================= =================
setup, SS, func               -30.772 ps        -29.838 ps
setup, TT, func               +97.1 ps          +96.9 ps
hold, SS                      +22.2 ps          +22.3 ps
hold, TT                      +17.6 ps          +17.5 ps
hold, FF                      +0.071 ps         +0.112 ps
endpoints timed               36,506            36,508
cells synthesized (top)       19,576            19,515
placed cells (top)            32,650            32,682
placed cell area              4,233.9 um2       4,237.3 um2
wire length                   535,488 um        539,273 um
power at TT, workload         290.42 mW         290.36 mW
static IR drop, VDD and VSS   0.84% and 1.03%   0.84% and 1.03%
bench, sign-off runs          12 pass,          18 pass
                              reset_config a
                              listed miss
============================= ================= =================

The release 1.0 figures are those of run 902's released top, equal to run
802's, except power and IR drop: those come from a run of the released
top's power and IR checks alone, on run 902's build after its partitions'
runs were done (next section).

Setup: the one path that misses is release 1.0's, ``fill_valid`` into the
fill queue's two clock-gate enables; the change leaves it alone and it
reads 0.9 ps better, as no net of it was cut. Hold: the store beat from the
collector into group 1 (``st_west[98]`` to ``st_in[98]``) is still the
worst endpoint, at +0.11 ps.

The changed top's DRC found 9,822 markers in the same seven spacing rules
on 174 of the die's 868 windows, every one inside a partition (collector
3,228, group 3 2,523, group 1 1,501, group 0 1,340, group 2 1,230), and
none in the top's own wiring. The markers of the windows that both runs
drew are the same; the deck drew one window over group 1 that release
1.0's run did not (12 markers) and left out one that it did (259).

The changed top's LVS stopped as the released top's did::

    error run: signoff itself failed (MemoryError((4, 290002, 5), dtype('int64')))
    note: traced to their pins, and not checked inside: smem_bank_group, smem_collector

Its levels check fails because neither partition of release 1.0 passes.

Power and IR drop of the released top
-------------------------------------

The released top's checks part ran beside the partitions' whole runs, in
run 802 as in this run, so its power and IR checks found no partition run
in its folder and counted the partitions as drawing only what Liberty
states, nothing::

    note: the power of smem_bank_group, smem_collector is only what Liberty and
      power.macro_mw state, if anything, so power and IR drop are estimates

It read 7.94 mW and a drop of 0.32%. The changed top's checks ran after
the partitions' runs and counted each with its own run's power (41.4 mW a
bank group, 116.9 mW the collector): 290.36 mW, and drops of 0.84% on VDD
and 1.03% on VSS, both at the collector's supply pins, against the top's
2%. The released top's power and IR checks, run again alone on this run's
build once the partitions' runs were there (``--only power,ir``, 5 min 37
s), read the same: 290.42 mW, 0.84% and 1.03%. The sum with the
collector's own drop is 1.46% on VDD and 1.71% on VSS, against 3%. Commit
2102c05 runs the top's checks after the partitions in ``make signoff``.
On that commit, the released top's whole checks part then ran again on
this run's build, as ``make signoff`` now orders it::

    make ABSTRACT_SOURCE=final RECORD=--record signoff-top-checks

(20:00 to 20:21, 22 min 15 s, exit 0): SIGNOFF PARTIAL, 25 passed, open:
slack and electrical, as before; every figure the same but power, now
290.42 mW, which it wrote into ``signoff.csv``. ``make ir-total`` after it
passed with the sums above. The changed schedule has not yet run inside a
whole ``make signoff``.

Views of the changed top
------------------------

On commit 79775ee, ``make ABSTRACT_SOURCE=final THREADS=4 eco-views`` ran
on this run's build after the sign-off parts and built the changed top's
hand-off views: netlist, GDS, abstract, the timing view and SPEF of each
corner, each corner in a session of its own, and the SDC of each mode.
Every timing view passed the clock-arc check, and the sessions read the
same insertion delays as release 1.0's views (``core_clk`` mean 244.3,
178.8 and 141.9 ps at SS, TT and FF; minimum rising 216.3, 159.6 and
127.5 ps; maximum rising 319.0, 233.9 and 185.2 ps). The picture of the
change was drawn again on the same build with the whole die in view
(``make eco-picture``, flow/picture_eco.py as committed with it).

Attempts before this run
------------------------

========== ============================================== ==================================================
run        what changed                                   result
========== ============================================== ==================================================
first      the changed registers' whole cones copied into 241 cells, 1,092 nets rerouted, the top core's
           the database                                   global route overflowed; dropped
second     new logic cut at released nets of equal        54 cells added, 27 removed, 445 nets rerouted;
           function (commit 7c603b4)                      equivalence and frozen pass; cuts on the fill
                                                          queue's gate-enable path loaded it
third      taps at the drivers of released nets; nets of  setup -29.9 ps
           the slowest paths never cut (commit 492bcb6)
901        make signoff from a clean clone of 865b179     everything as this run but hold: -0.012 ps at FF
                                                          on st_west[98] to st_in[98]; two repair nets of
                                                          the change ran on M5 tracks 48 nm from the trunk
                                                          to group 1, whose load rose from 18.60 to 18.70 fF
                                                          and moved group 1's clock 0.1 ps later
keep-outs  obstructions on free tracks beside the trunk,  M4 to M7: 665 first-pass violations (M6 spacing),
           tried on run 901's build                       545 and 600 nets changed, 6 and 17 hold buffers;
                                                          dropped. M4 and M5 only: 451 nets changed, trunk
                                                          load 18.59 fF, the hold stage read +0.2 ps; kept
                                                          (commit dd1ef83)
902        this run                                       every goal met
========== ============================================== ==================================================

Run 901 used the same command as this run; its released levels' figures
equal run 802's and this run's. The specification's locked limits did
not stand beside its clone, so its lock checks were not applicable there;
run on their own afterwards with the limits in place, they passed. Its logs are not
kept in the project.

What stays open
---------------

- Setup at the top, -29.8 ps on release 1.0's path (``smem_top_eco:slack``).
- The port-buffer item on the 2,101 ports at partition pins and the
  top's LVS, both ``tool:`` rows, and both failing the same way with the
  command's version 1.6d.
- DRC inside the partitions and the levels check, which follow from the
  partitions of release 1.0, whose routes are unfinished.
