802 Release 1.0: make signoff from a clean clone
================================================

The release run of 1.0. A clean clone of commit 8e5776e, with ``build/`` a
new, empty folder, ran once with nothing else on the machine::

    make -j 2 THREADS=6 RECORD=--record signoff

It started at 04:38:27 and ended at 05:44:35 (UTC, 2026-12-22): 1 h 06 min
07 s of wall time, exit status 0, last line
``MAKE SIGNOFF OPEN: no failure outside the pending list``. Commit
8e5776e differs from the release tag only in the pending list's reasons,
the run's records and documents, and ``make hold-compare``, which was run
after it on its build folder (below); no layout input differs.

Memory, sampled every 10 s over the whole machine: 32.1 GB in use at most
while the partitions' runs, the top's checks and the top's DRC ran side by
side (05:12:55), and 43.9 GB at the top's LVS (05:44:31), whose process
alone held 42.4 GB when it stopped at its cap (below).

Layouts
-------

Every level was built from the RTL in 15 min: both partitions routed by
04:40:32, the top's final database at 04:53:03 and its GDS at 04:53:28. The
first attempt at this run, on commit 8c65657 (the same layout inputs), was
cut off by a machine restart after its layouts; its final DEFs and this
run's are byte for byte the same (SHA-256 5cbf8b0f8958... for the bank
group, e64f38959580... for the collector, 492d2aa82777... for the top).

The top's hold stage (fast corner alone, on the command's parasitics of
the ECO stage) inserted 382 hold buffers and resized 55 cells. Its session
read the worst hold at -8.9 ps before and +0.1 ps after repair, against a
4 ps margin, and the new buffers routed with no violation.

The routed pictures are ``pictures/smem_top_routed.png``,
``pictures/smem_bank_group_routed.png`` and
``pictures/smem_collector_routed.png``, as this run drew them.

Verdicts
--------

As the run's summary printed them (wall time and peak memory from
``/usr/bin/time``):

======================== ====== ========= ======= ========================================================
part                     exit   wall      peak    verdict
======================== ====== ========= ======= ========================================================
bank group, whole run    0      26:20     4.5 GB  SIGNOFF OPEN: 22 passed; open: routing, drc, lvs, slack,
                                                  electrical
collector, whole run     0      42:32     5.3 GB  SIGNOFF OPEN: 21 passed; open: routing, drc, lvs,
                                                  parasitics, slack, electrical
top, checks              0      33:03     7.4 GB  SIGNOFF PARTIAL: 25 passed; open: slack, electrical;
                                                  not run: drc, lvs, levels
top, DRC                 0      30:30     3.0 GB  SIGNOFF PARTIAL: open: drc
top, levels              0      0:08      0.3 GB  SIGNOFF PARTIAL: open: levels
top, LVS                 0      7:39      42.4 GB SIGNOFF PARTIAL: open: lvs (stopped at the memory cap)
======================== ====== ========= ======= ========================================================

No level is signed off. Every failure stands under a row of the pending
list, each with its figure from this run; the top's record row was taken
out before the run, since its checks now write their figures in parts,
and no row is left under which nothing fails. Both partitions and the top's
checks ran with ``--record`` and wrote 14, 14 and 15 figures into
``signoff.csv``, committed as the run wrote them.

Excerpts
~~~~~~~~

Bank group::

    fail setup/func/SS: -0.13551 ns (at least 0), pass_in[123] to
      g_bank[1].u_slice.u_sram/u_ram/wd_in[27]; 334 of 4272 endpoints miss
    fail output_setup/func/SS: -0.13028 ns (at least 0),
      u_return.return_data[937]$_DFF_P_/QN to ret_out[937]; 2131 of 2602 endpoints miss
    fail hold/func/FF: -0.004398 ns (at least 0), pass_in[471] to
      merge_banks[87]$_DFF_P_/D; 3 of 4272 endpoints miss
    fail slew/func/SS: 125 pins over; worst st_out[594] 0.09482 ns (at most 0.05)
    fail shorts: 229 shorts: ... chain_in[104] to port_net_3984 ...
    pass drop/VDD 0.336 %, drop/VSS 0.34329 % (at most 1); power 41.4 mW on
      test=workload, TT; mutants 28 of 30, control 19 of 20; lines and
      branches 100 %

Collector::

    fail setup/func/SS: -0.1279 ns (at least 0), ret_east[392] to
      u_fragment_buffer.g_sram[11].u_sram/u_ram/wdata_in[8]; 278 of 16918 endpoints miss
    fail output_setup/func/SS: -0.075333 ns (at least 0),
      u_store.store_beat[676]$_DFF_P_/QN to st_west[676]; 239 of 3139 endpoints miss
    fail hold/func/FF: -0.00277 ns (at least 0), u_writeback.skid_data[418]$_DFF_P_/QN
      to u_store.store_beat[668]$_DFF_P_/SI; 4 of 16918 endpoints miss
    fail opens: 1 of 44916 nets open: net919
    fail shorts: 245 shorts
    pass drop/VDD 0.616 %, drop/VSS 0.67843 % (at most 1); power 116.9 mW;
      mutants 30 of 30, control 20 of 20; lines and branches 100 %

Top, checks::

    fail setup/func/SS: -0.030772 ns (at least 0), fill_valid to
      u_fill_queue.u_spare_gate/u_icg/ENA; 2 of 17060 endpoints miss, by 0.04156 ns in all
    fail port_buffers: 2101 ports meet logic with no buffer or pad between
    pass hold at every corner in both modes: worst 0.000071 ns,
      u_collector/st_west[98] to u_bank_group_1/st_in[98] at FF
    pass drop/VDD 0.312 %, drop/VSS 0.32086 % (at most 2); power 7.942 mW;
      port skew 15.6 ps at SS (at most 50); mutants 27 of 30, control 19 of 20

Top, DRC: 10,069 markers in 7 spacing rules on the 174 of the die's 868
windows that the deck ran (V5.S.1-2-3 3,917, M5.S.2 2,287, M4.S.2 1,736,
V4.S.1-2-3 1,371, M6.S.2 654, M2.S.6 98, M3.S.6 6). Placed against the
partitions' outlines in the top's DEF, every one lies inside a partition:
collector 3,228, group 3 2,523, group 1 1,748, group 0 1,340, group 2
1,230, and none in the top's own wiring. The deck's 20 rules that stock
blocks break too are not judged by the command (433,239 markers).

Top, levels::

    fail smem_bank_group: build/signoff/smem_bank_group/report.json says OPEN
    fail smem_collector: build/signoff/smem_collector/report.json says OPEN

The partitions now run in their default folders, so the check reads their
verdicts; it fails because neither partition passes.

Top, LVS
~~~~~~~~

Run last and alone, at ``-j 1``, under ``ulimit -v`` of 43.2 GB (the
machine's 47.2 GB less 4). The command's own process grew to 42.4 GB in
7 min 39 s and stopped with a MemoryError while it gathered the cells' pin
shapes of the merged layout for tracing::

    error run: signoff itself failed (MemoryError((4, 290002, 5), dtype('int64')))
    note: traced to their pins, and not checked inside: smem_bank_group, smem_collector

The partitions are traced only to their pins, so their shorts do not enter
that step, and the machine survived with 3 GB to spare. The row stays a
``tool:`` row: the command cannot trace a top of this size in this
machine's memory. The top's routing check, which passes, and the
partitions' own LVS runs (229 and 245 shorts) stand in.

Own checks
----------

======================== ======================================================
check                    result
======================== ======================================================
scan shift simulation    pass: 4 chains, 619 shifts (bank group); 12 chains, 738
                         shifts (collector); 37 chains, 740 shifts (top)
four-state reset check   pass: 7 control outputs known at 891 clock edges
flat timing              fail, listed under ``flat_timing``: 22 negative slacks
                         by group, the worst -310.3 ps setup from group 1 into
                         group 0 at SS, and -12.1 ps hold at FF on
                         ``scan_out[10]``
IR sum                   pass: VDD 0.648% and 0.928%, VSS 0.664% and 0.999%
                         (top with bank group, top with collector; at most 3%)
floorplan and scan       pass on the routed layouts of every level: longest
                         chains 491, 610 and 453 flops, SLVT 23.5%, 18.6% and
                         6.8%, widest channel 9.10 um, die 4.50 to 1
budgets                  pass: 34 ports of 2 partitions in both modes, 7 driver
                         and load pairs
ports at partition pins  pass: 2,101 ports, each with one buffer behind its
                         partition pin
======================== ======================================================

Flat timing's hold miss at ``scan_out[10]`` is a reading of the port
budget: the flat session counts that output from a collector register's
clock (278 ps at FF), where the top's own run counts it from its mean
register arrival (214.5 ps). The path is the west end's retiming register
through one port buffer. Its setup misses lie over the partitions' routes.

Hold: the command against a session
------------------------------------

After the run, ``make hold-compare`` (commit 37ca8ab) read the release
top at the fast corner alone in the router's timer, on the command's own
``FF.spef`` of this run, at the command's 20 worst hold endpoints of the
func mode. They agree to 0.05 ps::

    endpoint                               command ps  session ps  diff ps
    u_bank_group_1/st_in[98]                     0.07        0.11     0.04
    u_bank_group_1/st_in[131]                    0.12        0.16     0.04
    u_bank_group_1/st_in[102]                    0.40        0.44     0.04
    u_bank_group_1/st_in[161]                    1.77        1.81     0.04
    u_bank_group_1/st_in[166]                    2.82        2.86     0.04
    u_bank_group_1/st_in[99]                     3.36        3.40     0.04
    u_bank_group_1/st_in[883]                    3.77        3.81     0.04
    u_bank_group_1/st_in[68]                     3.93        3.97     0.04
    u_bank_group_1/st_in[135]                    3.98        4.02     0.04
    u_resolver.pass_bank[9]$_DFF_P_/SI           4.05        4.00    -0.05
    u_resolver.pass_row[19]$_DFF_P_/SI           4.07        4.02    -0.04
    u_resolver.pass_bank[37]$_DFF_P_/SI          4.11        4.06    -0.05
    u_resolver.pass_row[20]$_DFF_P_/D            4.12        4.06    -0.05
    u_resolver.pass_row[12]$_DFF_P_/SI           4.14        4.12    -0.03
    u_resolver.pass_bank[29]$_DFF_P_/SI          4.17        4.12    -0.05
    u_resolver.pass_row[166]$_DFF_P_/SI          4.18        4.16    -0.02
    u_resolver.pass_row[9]$_DFF_P_/D             4.19        4.14    -0.04
    u_resolver.pass_row[105]$_DFF_P_/SI          4.21        4.22     0.01
    u_resolver.pass_row[129]$_DFF_P_/SI          4.26        4.24    -0.02
    u_resolver.pass_bank[33]$_DFF_P_/SI          4.30        4.26    -0.05
    HOLD COMPARE PASS: 20 worst endpoints, largest difference 0.05 ps (at most 3.0 ps)

The store beat into group 1 (``st_west`` into ``st_in``), which missed by
12.6 ps on the run 703 top with the hold stage, now passes with 0.07 ps:
group 1 takes ``st_in`` with a minimum input delay of -30 ps and pads it
(Partition budgets, Store beat and hold). The check was seen to fail on a
session log whose slacks were all set to 10 ps (9.93 ps apart), and on the
slow corner's table, whose endpoints the session had not read.

The budgets' pair check was seen to fail on copies of this run's resolved
SDCs and of the budgets document, both with ``st_in``'s minimum set to 0::

    pair Collector ports:st_west to Bank group ports:st_in: the func minimums
      add up to 30 ps, so the load assumes data later than the driver promises
    BUDGETS FAIL: ... and the SDCs differ or could not be read, as listed above

Setup at the top
----------------

The top's one miss is setup at SS in func mode, -30.8 ps on two endpoints:
``fill_valid`` into the enables of the fill queue's two clock gates. The
input arrives at 939.8 ps (the 550 ps budget counted from the reference
register's clock at 389.8 ps) and takes 194 ps through the port buffer and
six gates. The gate's own clock arrives at 183.1 ps, 207 ps before the mean,
so the enable is due at 1,102.9 ps. The top's netlist, synthesized again
against the new partition views, maps that path in seven stages where run
703's had five (138 ps). Synthesis times ideal clocks and cannot see the
early gate clock, and the ECO stage's setup repair stopped at -36 ps. A
later clock at the fill queue's gates, or a tighter budget for the enables
in synthesis alone, would close it; neither was tried for 1.0.
