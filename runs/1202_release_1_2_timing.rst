1202 Release 1.2's changed top meets setup: the clock-gate enables' cones rewritten
===================================================================================

Release 1.0's worst path, ``fill_valid`` into the enables of the fill
queue's two clock gates, missed setup at SS by 30.8 ps in release 1.0,
29.8 ps in release 1.1 and 29.5 ps in release 1.2 as built in run 1103.
This run rewrites the two enables' cones in release 1.2's ECO stage and
signs the changed top off again, on 2026-12-24 (UTC), on commit 82e2fcc.

Cause
-----

The clock gates stand near the root of the gated tree, so their clock
arrives 207 ps before the mean arrival of the core_clk registers, from
which ``fill_valid``'s port budget (550 ps) counts. The path from the port
took eight stages in synthesis's mapping (a port buffer, two inverters, an
AND2, an OR2, an OA21, an AO32 and an AND2 for the spare gate; four gates
for the head gate), and no released cell may be resized.

The mend
--------

``eco/status_timing.tcl`` holds edits written by hand, which the ECO stage
sources after the changed cones (``ECO_EDITS`` now takes a list). From the
released gates, with ``fill_valid`` set to 0 and to 1, the two enables are

- spare enable = ``fill_valid`` & a & ((r & c) | d),
- head enable = (``fill_valid`` & (e & a)) | (e & b),

where a to e and r are the released nets at named pins of those gates,
none of which depends on ``fill_valid`` (their fan-in was traced to
registers and ports). Five new SLVT gates (AO21, AND3, two AND2, AO21)
compute them, ``fill_valid`` taken after its port buffer and two inverters
and joined to one gate before each enable. The enables move to the new
gates, and the dead-cell sweep removes the four released cells that drove
only the old enables (``_32606_``, ``_32619_``, ``rebuffer3822``,
``rebuffer3823``), which the frozen except list names with that reason.
The pin swap on ``_32619_`` of run 1103 goes with that gate. The sign-off
command's equivalence check holds the result to the patched RTL.

Builds
------

1. A trial in a scratch folder from the same inputs, judged with ``signoff
   run --only parasitics,slack,frozen,goals,equiv``: setup +15.818 ps,
   hold +3.065 ps, equivalence passed; frozen failed only on the four
   removed cells, which the except list did not yet name.
2. ``make THREADS=6 status-layout`` on the kept build: release 1.1's top
   came out byte for byte (final DEF 91807cb1c6cd) and release 1.2's final
   DEF equals the trial's, ccee8b257e51.
3. On the kept build, the parts of ``make status-signoff`` but LVS:
   ``make -j 2 SIGNOFF_JOBS=3 RECORD=--record status-signoff-checks
   status-signoff-drc``, then ``status-signoff-levels`` and
   ``status-own-scan-sim``, with the partitions' own runs of run 1201 on
   the same GDS.
4. Beside them, ``make -j 2 THREADS=6 RECORD=--record signoff`` from a
   clean clone of commit 82e2fcc with an empty build folder, started at
   17:55:32. See "The clean clone" below.

Results
-------

============== ===============================================================
part           verdict
============== ===============================================================
checks         26 passed, slack among them; open: electrical (port_buffers,
               ``tool:``), goals
DRC            open: 9,288 markers in the 7 spacing rules, as in runs 1102 to
               1201, all inside the partitions
levels         open: both partitions' runs judge this GDS and say OPEN
scan           ``make status-scan-sim``: ``SCAN PASS: 37 chains, 740 shifts``
LVS            not run on this layout (the ``tool:`` row of run 1201 stands)
============== ===============================================================

================================= ============= ============= ==============
figure                            run 1201      run 1202      bound
================================= ============= ============= ==============
setup at SS, func                 -29.514 ps    +15.818 ps    -29.838 ps
setup at SS, shift                +33.3 ps      +22.9 ps      0
hold at FF                        +2.849 ps     +3.065 ps     0
power, TT, workload               290.4 mW      290.4 mW
IR drop, VDD / VSS                0.84% / 1.03% 0.84% / 1.03% 2% each
cells added / removed             324 / 169     337 / 173     536 / 220
released cells moved / resized    1 / 1         1 / 1         0 / 0
nets routed again                 1,396         1,433         1,300
================================= ============= ============= ==============

Every path of the changed top now meets setup and hold at every corner in
both modes, so the pending row of the top's setup miss is removed; the
slack check of release 1.2 passes for the first time. Releases 1.0 and 1.1
keep the miss. Nets routed again rose by 37, the new gates' nets and the
enables' pins among them, and stay over the bound.

The clean clone
---------------

``make -j 2 THREADS=6 RECORD=--record signoff`` from the clean clone of
commit 82e2fcc, started at 17:55:32, rebuilt the layouts of the partitions
and of release 1.0's top byte for byte (final DEFs 5cbf8b0f8958,
e64f38959580 and 492d2aa82777) and ran release 1.0's sign-off: both
partitions SIGNOFF OPEN as before (24 min 51 s and 30 min 25 s), the top's
checks part SIGNOFF PARTIAL with setup and port_buffers open, DRC and
levels open, and the own checks as before (flat timing fails as listed;
scan, budgets, port buffers, test controls, IR sum, the routed check and
the four-state check pass). Its LVS of release 1.0's top was killed at
37.2 GB (exit 137) while this run's parts on the kept build used memory
beside it, so the make stopped at 19:13:46 with ``MAKE SIGNOFF FAIL`` on
that part alone.

The rest was then run in the same clone, each by its make target with the
same settings: ``signoff-top-lvs`` alone (MemoryError at 42.5 GB in 6 min
42 s, as the ``tool:`` row says) and ``signoff-summary`` (``MAKE SIGNOFF
OPEN: no failure outside the pending list``); ``eco-picture`` and
``eco-signoff``, which rebuilt release 1.1's top byte for byte (final DEF
91807cb1c6cd) and ended ``MAKE SIGNOFF OPEN`` at 20:45:50 (checks 32 min
15 s, DRC 22 min 56 s, LVS MemoryError at 42.5 GB in 6 min 48 s); then
``status-picture``, which rebuilt release 1.2's top: final DEF
ccee8b257e51 and GDS 214fa76248c9, equal to the kept build's. Its
``status-signoff`` was stopped at 20:50, when the session's time ran out,
so release 1.2's sign-off figures are the kept build's above. With
``--record``, the clone's ``runs/signoff.csv`` came out equal to the
committed one after the release 1.0 and 1.1 parts.

``runs/signoff.csv`` holds the kept build's checks part, written with
``--record``; against run 1201, setup, hold, cell area and wire length of
``smem_top_status`` changed. ``runs/signoff_smem_top_status.txt`` is the
excerpt of the kept build's logs, and
``runs/pictures/smem_top_status_change.png`` the change's cells.
