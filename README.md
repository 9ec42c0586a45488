# BANBURY-SMEM

BANBURY-SMEM is the shared-memory and load-return datapath of one GPU
streaming multiprocessor, in ASAP7 at 1.0 GHz. It holds 32 KB in 32 bank
SRAMs, shared between the L1 data array and the scratchpad by a programmable
carve-out boundary. A conflict resolver splits each 32-lane warp request into
replay passes, four identical bank-group partitions read and write the banks,
and a collector partition gathers load data in sixteen fragment SRAMs and
writes whole 1,024-bit register rows back to the register file. An AHB-Lite
slave on the asynchronous 500 MHz fabric clock sets the boundary and the bank
swizzle. The outline is a long, narrow 4.5:1 strip between the register file
to the north and the L1 tag and miss unit to the south.

![Routed top level](runs/pictures/smem_top_routed.png)

## Status

**M2 and M3 spacing fails at short edges inside both partitions.** The
kit's design rule manual sets 18 nm between any two edges of M2 (M2.S.1)
and of M3 (M3.S.1). The sign-off command's DRC check reports no marker
under either rule at a short edge, such as a wire's line end or a via pad,
and reads only some windows of a large die, so the project's own check,
`make check-spacing` (`scripts/check_spacing.py`), measures every gap of
the two layers on the whole die of each level's GDS; it runs among the own
checks of `make signoff`, `make eco-signoff` and `make status-signoff`. On
the layouts that every release shares (run 1301,
`runs/1301_spacing.rst`), the bank group has 1,747 gaps on M2 (7 to 17 nm)
and 1,717 on M3 (2 to 17 nm), the collector 1,190 and 1,339, most of them
8 nm between the line ends of two via pads on one track. Each lies at a
metal spacing fault between two nets in the router's own report of the
partition, which the router leaves with the rest of the unfinished route,
so they are a miss with the routes (pending rows `check_spacing`,
`check_spacing_eco`, `check_spacing_status`, and `drc:short_edges`, a
`tool:` row for the command's DRC check). The tops of releases 1.0, 1.1
and 1.2 hold the same gaps inside each partition's placements and none in
their own wiring.

**Release 1.2 is built but not signed off.** It is release 1.1 with a
second functional change, the status copies change (two patches in `eco/`
on release 1.1's copy; BANBURY-SMEM specification, Status copies at
resets): the fabric side's copies of CORE_IDLE, FILL_DROPS and LANE_ERRORS
follow the core through a fabric reset, and a core reset clears each
counter's Gray register one bit an edge while reads give 0. Its two new
testbench runs fail on release 1.1 and pass on 1.2 (`make
status-bench-unmended-16`, `make status-bench-16`, both in CI). The ECO
stage builds it into release 1.1's routed top (`make status-layout`, run
1103, `runs/1103_release_1_2_mends.rst`; run 1202,
`runs/1202_release_1_2_timing.rst`). Its 16 new registers and release
1.1's `stale_copy` are scan flops on the chains of their clocks, the
released nets beside the clock trunk keep their wires, five nets between
partition pins take a hold detour in their channel, and the cones of the
fill queue's two clock-gate enables are rewritten (`eco/status_timing.tcl`)
so that `fill_valid` meets each in one gate, which mends release 1.0's
worst path. On that layout (run 1202) the sign-off command passes every
check of function and frozen, parasitics, **slack** (setup +15.8 ps at SS,
hold +3.1 ps at FF, every corner and mode), power (290.4 mW), IR (0.84% on
VDD, 1.03% on VSS), electrical but the `tool:` item; the scan check and
shift simulation pass through all 37 chains (`make status-scan-sim`). What
stays open, each on the pending list (`smem_top_status:*`): 1,433 nets
routed again against the bound of 1,300, `stale_copy` counted as one released
cell moved and resized (its scan twin is wider), and what releases 1.0 and
1.1 leave open (DRC inside the partitions, levels, the `tool:` rows;
run 1201 tried the port-buffer item and LVS again on the tops of all three
releases, with the same results).
Releases 1.0 and 1.1 keep the counter faults that 1.2 mends, and release
1.1's `stale_copy` is on no scan chain. Shift mode times `scan_en` at
every level (`test_mode` stays held, a listed miss) and flat timing reads
the partitions' 10% SRAM derates, with 22 misses and -310.3 ps (run 1101).

**Release 1.1 is not signed off either.** It is release 1.0 with one functional ECO: a CARVE or SWIZZLE
write made during a core reset now takes effect before the core accepts
its first request (the configuration-after-reset change, a patch in `eco/`
applied to a copy of the frozen RTL and testbench). The change was built
into the routed top of release 1.0 by a scripted ECO stage: 58 cells added,
26 removed, no released cell moved or resized, 463 nets routed again; the
partitions, their GDS and their views are those of 1.0. Its release run,
run 902 (`make signoff` from a clean clone of commit dd1ef83, 1 h 36 min,
then the change's sign-off again on commit 389ff8c after its pending list
was brought to the run), meets every goal that the change's configuration sets:
equivalence with the patched RTL, the bench with `reset_config` and the
five runs of the review's cases, the frozen pins, pin order, outline,
placement and clock tree of 1.0, hold at every corner (+0.11 ps at FF,
+0.07 ps in 1.0) and setup no worse than 1.0 (-29.8 ps against -30.8 ps).
What release 1.0 leaves open stays open in 1.1, each on the pending list:
the setup miss on 1.0's path, the port-buffer item and LVS (`tool:` rows),
DRC inside the partitions and the levels check, so the run ends `MAKE
SIGNOFF OPEN` (`runs/902_release_1_1_signoff.rst`).
The section below is release 1.0's; the table after it gives 1.1's figures.

**No height up to +30.8% signs off the partitions (SMEM-T not built).**
Run 1001 gave the router every means it has (all its rounds, off-track
spreading, further calls with new seeds, its marker-mending command; the
route hook in `tools/`) on release 1.0's partitions and on the same
partitions grown north of their macro rows by +5.1 to +30.8% of the die's
height: at the requirements' outline 88,444 and 151,243 markers remain, so
so the partitions stay unrouted at the outline, and no bank group routed up to +30.8%. Run 1003
then changed the derivative's floorplan to a band plan (`BAND_PLAN = 1`:
banks mirrored to face their logic, each cone of the bank group on its side
of the bank row, the store and return pins above the macros, the crossbars'
AND-OR gates padded) and judged it at global route. The bank row's upright
cut fell from 80-88% to 47-55% of free tracks, and at +30.8% **both
partitions route with no marker**, the first height on record at which they
do. They then miss setup at the slow corner, each for a named cause
(`runs/1003_band_plan.rst`):
- the collector, after the repair on its global routes, passes the sign-off
  command's electrical check and every timing path but its twelve scan
  chain heads (-66.0 ps at SS): in the functional mode the release's port
  budget gives `scan_in` 850 ps and a minimum of 0, and with the derates'
  spread between the mean clock arrival and the heads that window is
  narrower than a hold cell that meets the fast corner costs at the slow
  one. The fix lies in the budgets, which the derivative keeps as release
  1.x's;
- the bank group, routed first without a repair on its global routes,
  missed by 133.8 ps on the store inputs into the write crossbars and the
  store feedthrough. With that repair (at the router's default price; a
  lower price crowded the north band past routing) it routes clean again,
  passes electrical, and misses setup by 71.5 ps at SS, on the same scan
  chain heads, the pass into the banks' write data (-63.9 ps) and the
  return outputs (-50.6 ps).
These figures come from the partitions' builds with `make smem-t-partitions`
on the flow of commits 737b753 and 77cb16b and from `signoff run --only
slack,electrical` on each. So the study stops at +30.8%: SMEM-T is not
built at the top or signed off, and its whole-block target and
configurations stand unrun (`make smem-t-signoff`). At the
requirements' outline the band plan leaves more markers than the release
floorplan (224,697 and 250,296), as it moves the bank group's crossbars into
the north band above the bank row, which is then the cut that is short.

![Release 1.1 change in the routed top](runs/pictures/smem_top_eco_change.png)

**Release 1.0 is not signed off.** The partitions cannot finish their
routes on this architecture, so neither reaches SIGNOFF PASS, and the top
misses setup at SS by 30.8 ps on two clock-gate enables. Release 1.0 goes
out from the best routed databases with every miss listed: the layouts
that the release run, run 802, built from a clean clone of commit 8e5776e
and ran through the sign-off command with `make signoff` (1 h 06 min,
exit 0, `MAKE SIGNOFF OPEN: no failure outside the pending list`). The
figures below come from that
run unless a row names another. Every miss stands in `signoff/pending` with
its figure from run 802 and its cause; the open list below gives them in
short.

- **Bank group** (run 802): SIGNOFF OPEN, 22 checks pass, among them bench,
  gate-level simulation, coverage, mutants, equivalence, crossings, power,
  IR (0.34%), clocks and constraints. Routing (65,888 router markers), DRC
  (6,358), LVS (229 shorts), slack (-135.5 ps setup at SS, -4.4 ps hold at
  FF) and electrical fail on the unfinished route.
- **Collector** (run 802): SIGNOFF OPEN, 21 checks pass, IR at 0.68%.
  Routing (74,616 markers and one open net), DRC (6,108), LVS (245 shorts),
  parasitics (the open net), slack (-127.9 ps setup at SS, -2.8 ps hold at
  FF) and electrical fail on the unfinished route.
- **Top** (run 802, in four parts): the checks part is SIGNOFF PARTIAL with
  25 checks passing, among them routing with no violation, hold at every
  corner in both modes (worst +0.07 ps, after the hold stage's 382
  buffers), IR drop (0.84% on VDD and 1.03% on VSS, as read again in run
  902 once the partitions' runs were there; run 802's part read 0.31% and
  0.32% without their power), power, clocks, slew and
  load. Setup misses at SS in func mode by 30.8 ps on two endpoints,
  `fill_valid` into the fill queue's clock-gate enables. The port-buffer
  item fails on 2,101 ports that meet a partition pin, which the command
  cannot see into (a `tool:` row, with `make check-port-buffers` standing
  in). Its DRC finds 10,069 markers on the windows it ran, every one inside
  a partition. Its levels check fails because neither partition passes.
  Its LVS, run alone at `-j 1` under a 43.2 GB cap, reached 42.4 GB in
  7 min 39 s and stopped at the cap while the command gathered the pin
  shapes (a `tool:` row).
- **Flat timing** (run 802): 22 misses, the worst -310.3 ps setup on the
  pass from group 1 into group 0 over the partitions' unfinished routes,
  and -12.1 ps hold at FF on `scan_out[10]`, whose budget the flat reading
  counts from a collector register.
- **Own checks** on the final data (run 802): scan shift through all 4, 12
  and 37 chains, the four-state reset check, the floorplan and scan targets
  on the routed layouts, the ports at partition pins, the partition
  budgets with their driver and load pairs and the IR sum pass (1.46% on
  VDD and 1.71% on VSS against 3%, from run 902's reading of the top; 0.93%
  and 1.00% in run 802, whose top figure left the partitions' power out). `make hold-compare`, run on run 802's
  build after it, reads the top's 20 worst hold endpoints in a session with
  the fast corner alone within 0.05 ps of the command.

The RTL is frozen at commit 1ab6a34. The figures come from run 802
(`runs/802_release_signoff.rst`, commit 8e5776e); the function figures
also come from CI.

| target | required | measured | run |
| --- | --- | --- | --- |
| peak load bandwidth | 128 B/cycle | 128 B/cycle | testbench `+test=workload`, run 802 |
| conflict-free load latency, first beat | at most 12 cycles | 11 (16-byte), 8 (single pass) | testbench `+test=workload`, run 802 |
| setup at SS, routed, func | no negative slack | bank group -135.5 ps, collector -127.9 ps, top -30.8 ps | run 802 |
| hold at FF, routed | no negative slack | bank group -4.4 ps, collector -2.8 ps, top +0.07 ps | run 802 |
| flat timing, both modes, SS and FF | no negative slack | -310.3 ps setup, -12.1 ps hold (22 misses) | run 802, `make flat-timing` |
| outline | about 4.5 to 1 | 613.9 x 136.5 um, 4.50 to 1 | run 802 |
| starting utilization | bank groups 48%, collector 52% | 48.0%, 52.0% | floorplan check, run 802 |
| channels between partitions | at most 12 um | 9.1 um widest | floorplan check, run 802 |
| scan chains | at most 800 flops | 453 (top), 491 (bank group), 610 (collector) | floorplan check on the routed layouts, run 802 |
| SLVT share | at most 35% of cells | 23.5% (bank group), 18.6% (collector), 6.8% (top) | floorplan check on the routed layouts, run 802 |
| static IR drop | 3% per rail (1% partition, 2% top) | bank group 0.34%, collector 0.68%, top 0.84% VDD and 1.03% VSS; sum 1.46% and 1.71% | partitions run 802; top run 902 (its checks part again after the partitions' runs), `make ir-total` |
| DRC, LVS | clean | bank group 6,358 DRC markers and 229 shorts, collector 6,108 and 245 shorts with one open net, from the unfinished routes; top: DRC 10,069 markers inside the partitions, LVS stopped at the memory cap | run 802 |
| M2.S.1, M3.S.1 on the whole die (`make check-spacing`) | no gap under 18 nm | bank group 1,747 and 1,717 gaps, collector 1,190 and 1,339, at the unfinished routes; top: the same in each placement (8,178 and 8,207), none in its own wiring | run 1301 |
| antennas | clean | not applicable: the kit has no antenna rules | run 802 |
| coverage | 90% of lines and branches | 100% and 100% at every level | CI, run 802 |
| mutants | 26 of 30, 14 of 20 control | 28, 30 and 27 of 30; 19, 20 and 19 of 20 (bank group, collector, top); survivors listed below | CI, run 802 |
| testbench at `BANKS` = 16 | passes | twelve runs pass. Full-warp 4-byte loads on distinct words sustain at most 42.7 B/cycle (one beat every three cycles) against the 64 required. The bench's own figure, 42.9, is read over a 400-cycle window that holds 134 beats | `make bench-16`, CI |
| cells at BANKS = 32 (synthesis) | about 126,000 | 134,955 | synthesis in run 802 |

A check that did not run to its end in run 802 counts as failed here: the
top's LVS.

Release 1.1, the changed top (run 902, second pass on commit 389ff8c; the
partitions' figures are those of release 1.0 above, rebuilt byte for byte
in run 902):

| target | required | measured | run |
| --- | --- | --- | --- |
| function | the patched RTL's bench passes, `reset_config` included | 16 bench runs and 24 gate-level runs pass in the sign-off command; `make eco-bench-16` and `-32` pass 18 runs each | run 902; run record Configuration after reset: bench; `eco-bench-16` in CI |
| equivalence | changed netlist equals the patched RTL | pass (equiv and rtl, 6 of 6 each) | run 902 |
| setup at SS, func | no worse than release 1.0 (-30.772 ps) | -29.838 ps, on 1.0's path | run 902 |
| hold, every corner and mode | no negative slack | +0.112 ps at FF | run 902 |
| cells added | at most 100 | 58 | run 902, frozen check |
| cells removed | at most 40 | 26 | run 902, frozen check |
| released cells moved or resized | none | none | run 902, frozen check |
| nets routed again | at most 500 | 463 | run 902, frozen check |
| pins, pin order, outline, clock tree | as release 1.0 | pass | run 902, frozen check |
| DRC, LVS | clean | 9,822 DRC markers, all inside the partitions of 1.0; LVS stopped at the memory cap | run 902 |
| M2.S.1, M3.S.1 on the whole die | no gap under 18 nm | 8,178 gaps on M2 and 8,207 on M3, all inside the partitions of 1.0, none in the top's own wiring or the change | run 1301 |

Release 1.2, the changed top (run 1202 on commit 82e2fcc, in parts on a
kept build after the partitions' own runs on the same GDS; every level,
this top included, rebuilt byte for byte from a clean clone in the same
run):

| target | required | measured | run |
| --- | --- | --- | --- |
| function | the patched RTL's bench passes | 16 bench runs and 24 gate-level runs pass in the sign-off command; `make status-bench-16` passes 20 runs | run 1202; `status-bench-16` in CI |
| equivalence | changed netlist equals the patched RTL | pass (equiv and rtl, 6 of 6 each) | run 1202 |
| setup at SS, func | no worse than release 1.1 (-29.838 ps) | +15.818 ps (func; shift +22.9 ps) | run 1202 |
| hold, every corner and mode | no negative slack | +3.065 ps at FF | run 1202 |
| scan | every flip-flop but the reset synchronizers' on a chain of its clock, at most 800 flops | all; chains of 117 to 612 flops; shift passes through 37 chains | run 1202, `make status-scan-sim` |
| cells added | at most 536 | 337 | run 1202, goals |
| cells removed | at most 220 | 173 | run 1202, goals |
| released cells moved or resized | none | one, `stale_copy`, made a scan flop | run 1202, goals |
| nets routed again | at most 1,300 | 1,433 | run 1202, goals |
| pins, pin order, outline, clock tree | as release 1.1 | pass | run 1202, frozen check |
| static IR drop | 2% per rail at the top | 0.84% VDD, 1.03% VSS, with the partitions' power (290.4 mW) | run 1202 |
| DRC, LVS | clean | 9,288 DRC markers, all inside the partitions of 1.0; LVS not run on this layout (it stopped at the memory cap on run 1201's, 42.4 GB in 8 min 06 s, `tool:` row) | runs 1202 and 1201 |
| M2.S.1, M3.S.1 on the whole die | no gap under 18 nm | 8,178 gaps on M2 and 8,207 on M3, all inside the partitions of 1.0, none in the top's own wiring or the change | run 1301 |

Run 1202 signed the changed top off in parts on a kept build (checks,
DRC, levels and the scan simulation; not LVS). Beside it, `make signoff`
ran from a clean clone of the same commit: it rebuilt the partitions and
the tops of releases 1.0, 1.1 and 1.2 byte for byte (release 1.2's final
DEF ccee8b257e51 and GDS 214fa76248c9 equal to the kept build's), and
release 1.0's and 1.1's parts ended `MAKE SIGNOFF OPEN: no failure outside
the pending list` with figures equal to `runs/signoff.csv`. It is still not
one whole `make signoff`: its first LVS was killed for memory while the
kept build's parts ran beside it and was run again alone, and its release
1.2 part was stopped when the session's time ran out
(`runs/1202_release_1_2_timing.rst`). Run 1103 read 7.9 mW of power
because rewritten GDS carried new dates; the stream now writes none (run
1201).

## RTL freeze and outline

The RTL is frozen at commit 1ab6a34, the RTL of every run since run 501. A
later change needs a reason from a report, a review or a failing test. The
feedthrough congestion of design review row 20 is such a reason, and its
fix is expected to change the partitions' RTL after its own review.

The outline that the frozen RTL gives, from the synthesized netlists at the
starting utilizations (floorplan logs of run 602):

| region | cells (um2) | macros (um2) | utilization | outline (um) |
| --- | --- | --- | --- | --- |
| bank group (each of four) | 2,823 | 2,809 (8 banks) | 48.0% | 96.9 x 126.1 |
| collector | 3,734 | 3,745 (16 fragment SRAMs) | 52.0% | 163.2 x 91.5 |
| top core | 2,678 | | 47.5% at floorplan, 57.5% placed | 163.2 x 34.6, under the collector |
| west end | 82 | | 11.6% placed | 13.8 x 126.1 |
| channels | | | | 9.1 um, five of them |
| die | | | | 613.9 x 136.5, 4.50 to 1, partitions 8.64 um above the south edge |

Cells of each level's synthesized netlist (slow corner, buffers
included). The figures at 32 are those of run 802's synthesis; the top's is
synthesized against the partitions' views, so its count moves a little
with them (19,601 in run 703). Those at 16 come from an earlier
`make synth BANKS=16`:

| level | BANKS = 32 | BANKS = 16 |
| --- | --- | --- |
| bank group (each of four) | 22,953 (1,963 flops) | 15,396 (1,863 flops) |
| collector | 23,567 (7,311 flops) | 23,583 |
| top logic | 19,576 (3,737 flops) | 19,470 |
| whole block | 134,955 | 104,637 |

32 comes nearest the planned 126,000, so `BANKS` is 32; at 16 a
conflict-free 16-byte load would also miss the 12-cycle first beat. The
block is 7% over the plan. The collector (23,600 against 18,000) holds four
store beats and the writeback and skid registers, the top (19,600 against
12,000) a 1,070-flop lane-group register with the blocker matrix, and the
bank group's word-level write crossbar with the read-modify-write merge
costs 418 flops over the first version (run 105). Placement adds repair and
port buffers: 31,948 cells in a routed bank group and 37,617 in the
collector (run 602).

## Build and test

The test command is `make ci` (`.ci/run` calls it). It runs the sign-off
command's function checks (lock, design, bench, mutants, coverage) on every
level, the testbench's runs at `BANKS` = 16 in the simulator
(`make bench-16`), the same with the release 1.1 patch
(`make eco-bench-16`) and with both release 1.2 patches (`make
status-bench-16`), the release 1.2 runs on release 1.1 with the checks
patch alone, where each must fail (`make status-bench-unmended-16`), the
bank group's flow through placement with the placed-stage check, the
floorplan and scan check and the equivalence proof of its placed netlist,
the scan shift simulation, the four-state reset check, the early sign-off
checks of every level, the partition budgets against their SDCs, the test
controls in every level's SDCs (`make check-test-controls`) and the SRAM
derates of flat timing (`make check-flat-derates`), and the spacing check
against drawn layouts (`make check-spacing-selftest`: one to the rules
passes, one with gaps at short edges fails with exactly those gaps).

`make signoff` builds every level to GDS, partitions first, draws the
routed pictures, and runs the sign-off command: each partition whole in its
default folder, and the top in four parts, because its whole run does not
fit in this machine's 47 GB. The parts are the top's DRC (beside the
partitions), the top's checks but DRC, LVS and levels (in its default
folder, once the partitions are done, since its power and IR checks read
their power), its levels check, and its LVS last, alone, on one
thread and under a memory cap 4 GB below the machine's size. Between them
run the project's own checks (scan shift simulation, four-state reset
check, flat timing, IR sum, floorplan targets on the routed layouts,
budgets, ports at partition pins, test controls, M2 and M3 spacing on the
whole die). It ends by printing each run's and
part's verdict line and each own check's result, and exits 0 only when
every failure stands on the pending list. It then builds the release 1.1
change into the routed top (`make eco-layout`), draws its picture and runs
the changed top's sign-off in the same four parts (`make eco-signoff`),
and then the same for the release 1.2 change on release 1.1's top (`make
status-layout`, `make status-signoff`, which also runs the changed top's
scan check and shift simulation, `make status-scan-sim`).
The release runs, run 802 for 1.0 and run 902 for both, were
`make -j 2 THREADS=6 RECORD=--record signoff`, which writes the runs'
figures into `runs/signoff.csv`.

`make views`, which plain `make` runs, builds every level to GDS and gathers the
hand-off views in `build/views/LEVEL/`: netlist, SPEF and Liberty per
corner, SDC per sign-off mode, abstract and GDS (run 603). The top's pin
stage also writes the pin-order tables for the teams beside the block, which
are committed under `runs/` and held to the rebuilt ones by the sign-off
command. Other targets: `make synth`, `make place`, `make layouts`,
`make pin-tables`, `make check-budgets`, `make check-floorplan`,
`make hold-compare` (the top's hold in a session against the command),
`make check-spacing`, `make check-spacing-eco` and `make
check-spacing-status` (M2 and M3 spacing on the whole die of each level
and changed top), `make spacing-excerpt RUN=N` (their reports into
`runs/spacing.txt`),
`make flat-timing`, `make eco-views` (the release 1.1 top's hand-off views
in `build/eco/views`, after `make signoff`; run on run 902's build),
`make status-views` (the same for release 1.2, in `build/status/views`),
`make status-bench-32` and `make status-bench-unmended-32`,
`make bench-32` (the testbench's runs at the design
point in the simulator), `make eco-bench-32` (the same with the release 1.1
patch), `make eco-bench-frozen-rtl-16` and `-32` (the patch's new runs on
the frozen RTL, where each must fail), `make model` (protocol models,
outside CI), `make study-point-N` and `make study-figures-N` (the height
study's point N, both partitions N steps of 2.16 um taller, routed with the
route hook, and its figures and pictures), `make band-global-LEVEL-N`,
`make band-route-LEVEL-N`, `make band-figures-N` and `make band-count`
(the band plan's trials at point N, to global route or routed, their cut
figures and pictures, and the netlist's count of the nets that must cross
each cut), `make smem-t-partitions` (both partitions of the derivative to
their views in `build/smem_t`), and `make smem-t-signoff` (the taller
derivative at `SMEM_T_STEPS`, built and signed off in `build/smem_t`; not
run to its end, see above).

Required tools: the sign-off command `signoff`, and the synthesis, router,
simulator and equivalence tools named in `tools/` (`tools/README.rst` gives
their versions and which runs each step), with OpenROAD, KLayout and
Verilator for pictures, streaming and the sign-off command's own runs;
the spacing check needs KLayout's Python module in `python3`. The
protocol models need Debian's `rumur`, and the release 1.1 targets need
`patch`. `build/` is a link to a folder under
`/var/cache` on development machines.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, floorplan and clocking.
- `doc/interface.rst`: ports, registers and the buses between partitions.
- `doc/budgets.rst`: partition port budgets and their derivation.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: hand-off views, pin orders, power and timing at the boundary.
- `tb/README.rst`, `model/README.rst`: testbench runs and protocol models.
- `runs/README.rst`: the table of runs and the records of each decisive run.

## Closed and open

Closed:
- Specification, interface (with the order of every two requests that
  meet on one word, sector or register, each with its testbench case),
  budgets, review table, protocol models (`make model`, outside CI).
- RTL of every level at full size, frozen; testbench runs passing in the
  sign-off command and in the four-state simulator, at `BANKS` = 32 and 16;
  mutants and coverage passing in CI and in run 802.
- Constraints by mode for every level, partition port budgets held to the
  SDCs by `make check-budgets`, with the driver and load pairs across the
  channels, sign-off configurations; early checks pass on every level.
- Floorplan, pins, power grid, scan, placement, clock tree, routing, ECO,
  hold, GDS, abstracts and views of every level as scripted stages, with
  `make views` gathering the hand-off views and pin-order tables of the
  north, south and west edges held by the rebuilt check.
- The top (run 802): routing with no violation, hold at every corner in
  both modes after the hold stage, which repairs at the fast corner alone
  on the command's parasitics (`make hold-compare` agrees with the command
  within 0.05 ps), IR drop (0.84% and 1.03%, run 902), power, clocks, the region
  check, slew and load.
- The hand-off views: the top's `core_clk` view once gave a
  `min_clock_tree_path` larger than its `max_clock_tree_path` (run 603),
  because the model writer left the collector's own tree out of the
  latest sink. The view script writes the whole latency into both arcs,
  and `make views` refuses a view whose minimum is larger than its
  maximum. `make views` on run 802's build, after the run, passed that
  check on all nine views (`core_clk` at the top 216.3 to 319.0 ps for a
  rising edge at SS; the integration notes give every corner).
- `make signoff` finishes on this machine in 1 h 06 min: both partitions
  whole, the top in four parts with its LVS last under a memory cap, the
  own checks, and a summary of every verdict (run 802). Its figures are in
  `runs/signoff.csv`.
- Own checks on the final data: scan shift through every chain, the
  four-state reset check, the floorplan and scan targets on the routed
  layouts, the ports at partition pins, the budgets and the IR sum, each
  seen to fail on a bad input. The M2 and M3 spacing check fails on the
  partitions' GDS (run 1301), passes and fails as drawn in its self-test,
  and two weakened copies of it (the gap read by projection alone, and
  polygons with an edge of 36 nm or less left out) fail the self-test.

- Release 1.1 (run 902): the configuration-after-reset change, as a patch
  in `eco/` on a copy of the frozen RTL and testbench, built into the
  routed top of 1.0 by a scripted ECO stage with every released cell
  locked, and signed off with its own configuration: equivalence with the
  patched RTL, the bench with `reset_config` and the review's five cases,
  hold at every corner, setup no worse than 1.0, and the frozen check
  against 1.0 within the change's bounds (58 cells added, 26 removed, 463
  nets rerouted). `make eco-views` gathers its hand-off views.

Open (run 802 unless named):
- Routing of the partitions: a miss after three attempts within the
  architecture (runs 602, 503 and 504, 701). The bank group's north band and
  bank row and the collector's whole width have less global-route capacity
  than their crossing bits and crossbars need, so routing (65,888 and
  74,616 router markers), DRC, LVS, routed slack (-135.5 and -127.9 ps at
  SS) and electrical fail at both partitions, and the collector's
  parasitics on one open net (design review row 20). The router's full
  means leave 88,444 and 151,243 markers (run 1001). A taller outline at
  the same width routes the collector at +30.8% of the die's height but no
  bank group up to +30.8% (884 markers) on the release floorplan, because
  the upright tracks across the bank row, which height does not add, are
  then short (run 1001, which corrects design review row 20). The band
  plan cuts what crosses the bank row (47-55% of its free tracks at every
  height), after which the east-west lines of the north band above it bind:
  3,476 of them against 2,797 free tracks at the outline, where both
  partitions keep more markers than on the release floorplan, and 5,045 at
  +30.8%, the measured height at which both partitions route with no
  marker (run 1003).
- The derivative SMEM-T (run 1003): at +30.8% under the band plan both
  partitions route with no marker, but neither passes the sign-off
  command's slack check (collector -66.0 ps at SS on its scan chain heads,
  a window of the release's `scan_in` budget; bank group -71.5 ps on its
  scan chain heads, the pass into the banks and the return outputs), so the study stopped there
  and SMEM-T was neither built to GDS at the top nor signed off (pending
  rows `smem_t_bank_group:slack` and `smem_t_collector:slack`). It is not
  the requirements' outline, and none of its figures is a release 1.x
  figure.
- Setup at the top, -30.8 ps at SS in func mode on two endpoints:
  `fill_valid` into the fill queue's clock-gate enables, whose clock
  arrives 207 ps before the mean that the port budget counts from. The
  top's synthesis maps the path in seven stages, and the ECO stage's setup
  repair stopped at -36 ps. Releases 1.0 and 1.1 keep it; release 1.2's
  top rewrites the two enables' cones and meets setup (run 1202).
- M2.S.1 and M3.S.1 at both partitions (`make check-spacing`, run 1301):
  3,464 gaps under 18 nm in the bank group and 2,529 in the collector, at
  the unfinished routes, and the same inside the partitions of every top.
  The sign-off command's DRC check shows none of them (`drc:short_edges`,
  a `tool:` row), so the own check stands in for the two rules.
- The top's port-buffer item on the 2,101 ports at partition pins and its
  LVS, which stops at the machine's memory (both `tool:` rows), its levels
  check, which waits for the partitions, and its DRC, whose 10,069 markers
  all lie inside the partitions.
- Flat timing: 22 misses, from the partitions' unfinished routes and the
  return registers, which run 701 moved away from `ret_out`, and a hold
  reading at `scan_out[10]`.
- `BANKS` = 16: the twelve testbench runs pass at 16 (`make bench-16`, in
  CI), but full-warp 4-byte loads on distinct words sustain at most 42.7
  bytes per cycle there (one beat every three cycles) against the 64
  required.
- In release 1.0's RTL, a configuration written during a core reset is
  applied only after the core has taken requests with the old values
  (`+test=reset_config`, a listed miss of `make bench-16` and `bench-32`,
  whose RTL stays frozen; BANBURY-SMEM testbench, Misses). Release 1.1
  fixes it (below).
- Release 1.1's changed top (run 902): setup -29.8 ps at SS on release
  1.0's path, the port-buffer item and LVS (`tool:` rows), DRC inside the
  partitions of 1.0, and the levels check, which waits for them.
- Release 1.2's changed top (run 1202): 1,433 nets routed again against
  the bound of 1,300;
  `stale_copy` moved and resized as it became a scan flop; the port-buffer
  item and LVS (`tool:` rows), DRC inside the partitions of 1.0, and the
  levels check, which reads both partitions' runs as OPEN (run 1201).
  Holding more released nets while the change is routed did not bring
  the rerouted nets under 1,300 (1,380 and 1,401 in two trials, run 1201).
  Release 1.1's `stale_copy` is on no scan chain.
- Runs 1101, 1102, 1103, 1201 and 1202 ran in parts, by make targets on a kept build
  folder, and are not one `make signoff` from a clean clone; the last such run is
  run 1004, before the constraint changes of run 1101 and release 1.2. Run
  1202's clean clone rebuilt every level byte for byte and passed the
  release 1.0 and 1.1 parts, in three steps, but not the release 1.2 part.
- `test_mode` is held in both sign-off modes, so no sign-off report times
  it into the reset bypasses (`timing:test_mode`).
- Testbench weaknesses of the release 1.2 runs: a transfer sampled at the
  second `HCLK` edge after `HRESETn` rises is checked as a normal one, and
  no run offers one; `core_reset_counts` includes core resets of one and
  two cycles, shorter than the three that the interface description asks
  for; zero-delay simulation cannot show a mixed Gray code, which only the
  assertion `one_bit_per_edge` catches.
- Weaknesses: until commit 2102c05, `make signoff` ran the top's checks
  beside the partitions' runs, so its power and IR checks counted the
  partitions as drawing nothing (7.9 mW and 0.32% in runs 802 and 902,
  against 290.4 mW and 1.03% with them); the 1.0 figures above come from
  that part run again after the partitions in run 902. Run 1002, a whole
  `make signoff` from a clean clone of commit 8088bd4 with the changed
  schedule, gave the same figures and rebuilt the final DEFs of both
  releases byte for byte (`runs/1002_release_rebuild.rst`); run 1004 did the same on the band plan's flow (commit 6d3ebdd), where the top's LVS stopped again at the memory cap (`runs/1004_release_rebuild.rst`). The sign-off command draws a partition's supply current at
  the middle of each pin shape, so the top's IR figure rests on the
  abstracts' strap pieces (run 703); the router's own extraction reads
  about 12% more capacitance than the command's, whose cause was not found
  (run 801), so every hold figure that a stage of the flow prints before
  the hold stage is an estimate.

Mutants that survived the sign-off runs of run 602 or earlier CI runs were
worked through one by one. Four are caught now by testbench cases added
since run 602: `~size_half` stuck at 1 in a slice's write pass
(`smem_bank_group.sv:52`, by 2-byte stores cut by a core reset), the load
qualifier of the slot table's record (`smem_collector.sv:113`, by a fill
while all 16 fragment slots are held), the swizzle register loaded before
the apply (`smem_config_core.sv:69`, by a fill queued behind a
configuration change), and a core-only test-mode bypass
(`smem_reset_sync.sv:34`, by `st_ready` rising exactly three edges after a
core reset). The others have no effect at the ports in functional mode:
- `smem_bank_group.sv:85` `pass_fill` stuck at 0 for slot 29: fill data
  covers slots 8 to 23, and slots 24 to 31 take no grant in a fill pass.
- `smem_bank_group.sv:89` the pass op compare in the return's load check:
  the collector writes fragments only for load passes, by its own metadata.
- `smem_group_return.sv:60` and `:64`, the return register's clock enable
  and its busy term: a register clocked more often loads the same zeros.
- `smem_clock_gate.sv:9` the test enable of a bank's merge clock gate: the
  merge register is read only after an edge where it loads anyway.
- `smem_pass_status.sv:31` the status register's reset: it differs only
  between the first and second reset edges, while `stat_valid` is gated.
- `smem_reset_sync.sv:34` with the reset input, not the test mode, mutated:
  the bypass term is 0 while `test_mode` is 0.
