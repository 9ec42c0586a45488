1101 Release 1.2 change, shift-mode scan_en timing and flat SRAM derates
=======================================================================

This run signs off again every level that the constraint changes touch and
builds release 1.2, the status copies change, into release 1.1's routed
top. It ran in parts on 2026-12-23 and 24 (UTC), on the working tree of
commits 0e67d0c to 7e236ac with the ECO stage's fixes of the next commit,
and it is not one ``make signoff`` from a clean clone.

How it ran
----------

1. ``make -j 2 THREADS=6 RECORD=--record signoff`` from 22:38. The layouts
   equal release 1.0's byte for byte (SHA-256 of ``final.def``
   5cbf8b0f8958..., e64f38959580..., 492d2aa82777...). The partitions'
   whole runs and the top's DRC finished. The top's checks part then failed
   ``crossings`` in shift mode, where ``test_mode`` had been left free: the
   reset bypass stands between the synchronizers' stages, and ``scan_en``
   and ``test_mode`` paths fell under the crossing bounds. The run was
   stopped at 23:37 and the top's SDC changed (commit 7e236ac). A session of
   ``signoff run --only sdc,constrained,exceptions,slack,crossings`` on the
   same top then passed all but release 1.0's func setup path.
2. The layouts were brought up to date alone (``make layouts``, top again
   byte for byte), and from 00:34 the parts ran by their make targets: both
   partitions whole, release 1.1's layout and checks, DRC and levels, the
   top's checks and levels, the own checks, and release 1.2's layout and its
   four sign-off parts. A GDS written again between the first partition
   runs and the top's checks had made the top read the partitions as
   drawing nothing (7.9 mW), so the partitions ran again before the top's
   checks (290.42 mW, as runs 902 and 1004). Release 1.1's checks ran beside
   those partition runs and read 7.88 mW the same way. ``signoff.csv``
   keeps run 902's 290.357 mW for it, since its layout is byte for byte
   that of run 902 (91807cb1c6cd...).
3. The top's LVS for releases 1.0 and 1.1 was not run again. Release 1.2's
   LVS ran and stopped with the ``MemoryError`` of the ``tool:`` rows.

Results
-------

======================== =================================================================
part                     verdict
======================== =================================================================
bank group, whole run    SIGNOFF OPEN: 22 passed; open: routing, drc, lvs, slack, electrical
collector, whole run     SIGNOFF OPEN: 21 passed; open: routing, drc, lvs, parasitics,
                         slack, electrical
top 1.0, checks          SIGNOFF PARTIAL: 25 passed; open: slack, electrical
top 1.0, DRC, levels     open, as listed; LVS not run
top 1.1, checks          SIGNOFF PARTIAL: 26 passed; open: slack, electrical
top 1.1, DRC, levels     open, as listed; LVS not run; ``MAKE SIGNOFF OPEN``
top 1.2, checks          SIGNOFF FAIL: 21 passed; failed: frozen, power, ir, parasitics,
                         slack, electrical, goals
top 1.2, DRC, LVS        FAIL (markers in the top's own wiring; LVS ``MemoryError``)
======================== =================================================================

Shift mode now times ``scan_en`` on every clock of each level. It adds no
setup miss anywhere. The bank group's three ``pass_in`` hold paths
(-4.4 ps at FF) and the collector's four scan paths (-2.8 ps) read the same
in shift mode as before, and the top passes setup and hold in shift mode.
``test_mode`` stays held in shift mode and is a listed miss
(``timing:test_mode``).

Flat timing read the partitions' 10% SRAM derates for the first time
(``make check-flat-derates`` passes, and fails with the top's SDC alone).
It still finds 22 negative slacks, the worst -310.3 ps on the pass from
group 1 into group 0, as in run 802, so the SRAM derate does not move the
worst paths. The own checks pass but flat timing, which is listed. The IR
sum is 1.38% on VDD and 1.71% on VSS for the partitions with the top's
1.03%.

Release 1.2
-----------

The patched RTL passes everywhere the function is judged: bench (16 runs
and 24 gate-level runs), coverage, mutants, equivalence and the RTL check,
and the crossings with the new ``clearing`` entry. ``make
status-bench-16`` passes all 20 runs, and ``make
status-bench-unmended-16`` shows both new runs failing on release 1.1
(``fabric_reset_reads`` reads 0 at the third fabric edge after the reset;
``core_reset_counts`` stops on ``one_bit_per_edge``).

The ECO stage first failed twice. Synthesis names a register after its
kind, so each register that lost its reset came out under a new name, and
the cone reader now keeps the released name. The read of the counters at
their two addresses is selected by one random pattern in a million, so the
random values missed the change of ``read_register``; with ``--support``
cones and cuts are also told apart by the registers and ports they depend
on. The change's new cells then took the names of release 1.1's, and take
the prefix ``status`` now.

The layout itself is not finished:

================================= ============= ==============
figure                            release 1.2   bound
================================= ============= ==============
cells added / removed             352 / 171     536 / 220
nets routed again                 1,741         1,300
setup at SS, func                 -75.2 ps      -29.8 ps
hold at FF                        -3.4 ps       0
loaded nets without parasitics    30            0
================================= ============= ==============

The 30 nets include two clock leaf nets that the new registers hang on.
Setup misses on the port hold from ``u_config_core.reload`` into
``fill_open``, and hold on ``st_west`` into group 1 beside the new wires.
DRC finds spacing markers in the top's own wiring where the change was
routed. The frozen check failed only on the except list's names of the new
synchronizer stages, which are mended and have not run again. Release 1.2
is therefore not built: its layout stays open on the pending list, and the
next step is the route of the clock pins of the new registers and a repair
of the port hold path before the detailed route.
